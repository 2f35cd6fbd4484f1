include = "signoff/rcs2_combiner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcs2_combiner/synth/rcs2_combiner.v"
odb = "build/rcs2_combiner/final.odb"
gds = "build/rcs2_combiner/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.v"]

# Scan ports carry no traffic in functional mode; this budget keeps them timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Lane branches that no run of the testbench reaches, each with its reason.
[[coverage.exclude]]
module = "ingress_lane"
text = ["if (fifo_count[3]) begin"]
reason = "The lane FIFO never fills at one symbol in ten cycles. Every entry leaves it within 35 cycles of its symbol, so it holds at most four entries (specification, Burst records)."

[[coverage.exclude]]
module = "ingress_lane"
text = ["end else if (lookup_req && abort_remove[lookup_owner]) begin"]
reason = "A lookup request is taken within N - 1 cycles, plus one cycle when an APB write of the same entry meets it, so it has always been taken when the next ing_sob, ten cycles later, can abort its burst."

# ports that carry no information by definition
[[allow]]
what = "constant_output"
names = ["dec_desc[29]", "dec_desc[30]", "dec_desc[31]", "dec_desc[61]", "dec_desc[62]", "dec_desc[63]"]
reason = "Bits 31 to 29 of each port's descriptor are defined as 0 (interface description, Descriptor)."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words, so the byte address bits 1:0 are ignored (interface description, Ports)."

# Scan ports are added by the placement stage, and the chains rewire every
# flop's scan input.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses both reset synchronizers, so each reset reaches its domain's flops directly. Both resets are held inactive while shifting."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core reset, asserted and released through its two-stage synchronizer on clk, so it takes effect only while clk runs"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.first_stage"]
modes = ["func"]
reason = "APB reset, asserted and released through its two-stage synchronizer on apb_pclk, so it takes effect only while apb_pclk runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.req", "u_apb_cdc.ack", "u_apb_regs.irq", "u_apb_cdc.core_reset_state"]
reason = "four-phase APB handshake, the interrupt and the core's reset state, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.access_write", "u_apb_cdc.access_wdata", "u_apb_cdc.access_addr"]
reason = "held APB request, stable while req is high and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.held_rdata"]
reason = "read data held by the core before ack rises and taken by the APB side only after the synchronized acknowledge"

# The 0.04 ns limit of the SRAM Liberty is the top of its characterization
# table and no sky130hd driver meets it at the slow corner (design review,
# finding 7). Each input is driven by its own buffer against the pin and held
# to 0.15 ns by the run-time Liberty.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "SRAM address and mask inputs: the kit's 0.04 ns slew limit lies at the edge of its table; held to 0.15 ns instead"
