#!/usr/bin/env python3
"""Mutant of the lane for the task mutated of records.sby: a granted last
entry no longer frees its record, so records are freed only by drops and
aborts. Stops unless the line is found exactly once.

usage: mutate.py ingress_lane.sv   (rewrites the copy in sby's work folder)
"""
import sys

ORIGINAL = "    remove[head] = remove[head] | retire;\n"
MUTANT = "    remove[head] = remove[head];\n"

path = sys.argv[1]
text = open(path).read()
if text.count(ORIGINAL) != 1:
    sys.exit("mutate.py: the retire line is not found once in " + path)
open(path, "w").write(text.replace(ORIGINAL, MUTANT))
print("mutate.py: " + MUTANT.strip())
