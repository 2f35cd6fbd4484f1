module lane_search_tb;
  localparam int R = `RECORDS;

  logic clk = 0;
  logic rst_n = 0;
  logic ing_valid, ing_sob, ing_eob;
  logic [5:0] ing_slot;
  logic lookup_req; logic [5:0] lookup_slot; logic lookup_ack; logic lookup_valid; logic [31:0] lookup_entry;
  logic figures_valid; logic [11:0] figures_half; logic [9:0] figures_words;
  logic claim_req; logic [3:0] claim_buffer; logic [18:0] claim_fields; logic claim_accept, claim_ok, claim_fail;
  logic end_req; logic [3:0] end_buffer; logic [21:0] end_fields; logic end_accept;
  logic abort_req; logic [3:0] abort_buffer; logic abort_accept;
  logic wr_req; logic [2:0] wr_bank; logic [8:0] wr_row; logic [31:0] wr_data; logic wr_write, wr_last, wr_grant;
  logic [6:0] events;

  ingress_lane #(.CARRIER(0), .RECORDS(R)) u_lane (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .ing_valid(ing_valid), .ing_sob(ing_sob), .ing_eob(ing_eob), .ing_slot(ing_slot), .ing_scale(8'd64), .ing_llr(24'h0),
    .lookup_req(lookup_req), .lookup_slot(lookup_slot), .lookup_ack(lookup_ack), .lookup_valid(lookup_valid), .lookup_entry(lookup_entry),
    .figures_valid(figures_valid), .figures_half(figures_half), .figures_words(figures_words),
    .claim_req(claim_req), .claim_buffer(claim_buffer), .claim_fields(claim_fields), .claim_accept(claim_accept),
    .claim_ok(claim_ok), .claim_fail(claim_fail),
    .end_req(end_req), .end_buffer(end_buffer), .end_fields(end_fields), .end_accept(end_accept),
    .abort_req(abort_req), .abort_buffer(abort_buffer), .abort_accept(abort_accept),
    .wr_req(wr_req), .wr_bank(wr_bank), .wr_row(wr_row), .wr_data(wr_data), .wr_write(wr_write), .wr_last(wr_last), .wr_grant(wr_grant),
    .event_overrun(events[0]), .event_disabled(events[1]), .event_abort(events[2]), .event_stray(events[3]),
    .event_truncated(events[4]), .event_short(events[5]), .event_long(events[6]));

  // parameters
  int p_ac = 0, p_or = 0, p_hold = 0, bimodal = 0, seed = 1, cycles = 2000, maxwait = 1, verbose = 0, limit = 60;
  int p_sym = 100, p_sob = 50, p_eob = 50, p_dis = 0, p_fail = 0, p_grant = 30, gap = 10;
  int wl = 8, wc = 7, we = 7, wa = 7, wb_last = 7, wb_other = 8;
  string script = "";
  int script_n = 0;
  logic [2:0] script_mem [0:4095];

  int cyc = 0;
  int lookup_age = 0, claim_age = 0, end_age = 0, abort_age = 0, write_age = 0;
  int since = 100;
  logic [5:0] taken = 0;
  logic [1:0] accepted = 0;
  logic rnd_l, rnd_c, rnd_e, rnd_a, rnd_w, rnd_dis, rnd_fail;
  logic fail_pending [0:1];

  // acks
  always_comb begin
    lookup_ack = lookup_req && (lookup_age >= wl || (!maxwait && rnd_l && (!bimodal || lookup_age == 0)));
    claim_accept = claim_req && (claim_age >= wc || (!maxwait && rnd_c && (!bimodal || claim_age == 0)));
    end_accept = end_req && (end_age >= we || (!maxwait && rnd_e && (!bimodal || end_age == 0)));
    abort_accept = abort_req && (abort_age >= wa || (!maxwait && rnd_a && (!bimodal || abort_age == 0)));
    wr_grant = wr_req && (write_age >= (wr_last ? wb_last : wb_other) || (!maxwait && rnd_w && (!bimodal || write_age == 0)));
  end
  assign lookup_valid = taken[2];
  assign figures_valid = taken[5];
  assign figures_half = 12'd4;
  assign figures_words = 10'd1;
  assign claim_ok = accepted[1] && !fail_pending[1];
  assign claim_fail = accepted[1] && fail_pending[1];

  always #5 clk = ~clk;

  logic fp_next;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      since <= ing_valid ? 0 : since + 1;
      lookup_age <= (lookup_req && !lookup_ack) ? lookup_age + 1 : 0;
      claim_age <= (claim_req && !claim_accept) ? claim_age + 1 : 0;
      end_age <= (end_req && !end_accept) ? end_age + 1 : 0;
      abort_age <= (abort_req && !abort_accept) ? abort_age + 1 : 0;
      write_age <= (wr_req && !wr_grant) ? write_age + 1 : 0;
      taken <= {taken[4:0], lookup_req && lookup_ack};
      fail_pending[1] <= fail_pending[0];
      fail_pending[0] <= claim_req && claim_accept && fp_next;
      accepted <= {accepted[0], claim_req && claim_accept};
    end
  end

  // closed age per record
  int closed_age [R];
  int max_age = 0;
  int errors = 0;
  int max_fifo = 0;
  int alloc_r = -1;

  // lateness of claims, aborts and writes against their derived bounds
  int sob_cycle [R];
  int push_cycle [8];
  int max_claim = 0, max_abort = 0, max_entry = 0;
  int abort_start = -1;
  logic [3:0] expected_abort = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("bimodal=%d", bimodal));
    void'($value$plusargs("pac=%d", p_ac));
    void'($value$plusargs("por=%d", p_or));
    void'($value$plusargs("phold=%d", p_hold));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("maxwait=%d", maxwait));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("psym=%d", p_sym));
    void'($value$plusargs("psob=%d", p_sob));
    void'($value$plusargs("peob=%d", p_eob));
    void'($value$plusargs("pdis=%d", p_dis));
    void'($value$plusargs("pfail=%d", p_fail));
    void'($value$plusargs("pgrant=%d", p_grant));
    void'($value$plusargs("wl=%d", wl));
    void'($value$plusargs("wc=%d", wc));
    void'($value$plusargs("we=%d", we));
    void'($value$plusargs("wa=%d", wa));
    void'($value$plusargs("wbl=%d", wb_last));
    void'($value$plusargs("wbo=%d", wb_other));
    if ($value$plusargs("script=%s", script)) begin
      for (int i = 0; i < 4096; i++) script_mem[i] = 3'b000;
      $readmemb(script, script_mem);
    end
    void'($urandom(seed));
    for (int r = 0; r < R; r++) closed_age[r] = 0;
    ing_valid = 0; ing_sob = 0; ing_eob = 0; ing_slot = 0;
    lookup_entry = 32'h8000_0001;
    rnd_l = 0; rnd_c = 0; rnd_e = 0; rnd_a = 0; rnd_w = 0;
    fail_pending[0] = 0; fail_pending[1] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (cyc = 0; cyc < cycles; cyc++) begin
      // drive inputs for this cycle (after the edge)
      if (script != "") begin
        {ing_valid, ing_sob, ing_eob} = script_mem[cyc];
      end else begin
        ing_valid = (since >= gap-1) && ($urandom_range(99) < p_sym);
        ing_sob = ing_valid && ($urandom_range(99) < p_sob);
        ing_eob = ing_valid && ($urandom_range(99) < p_eob);
        if ((since >= gap-1) && (u_lane.frame_state == 2'd1)) begin
          if (u_lane.record_claimed[u_lane.frame_index] && ($urandom_range(99) < p_ac)) begin
            ing_valid = 1; ing_sob = 1; ing_eob = ($urandom_range(99) < p_eob);
          end else if (((u_lane.claim_req && u_lane.claim_owner == u_lane.frame_index) || (u_lane.claim_wait && u_lane.claim_owner == u_lane.frame_index && !u_lane.claim_orphan)) && ($urandom_range(99) < p_or)) begin
            ing_valid = 1; ing_sob = 1; ing_eob = ($urandom_range(99) < p_eob);
          end else if (ing_valid && ing_sob && !u_lane.record_claimed[u_lane.frame_index] && ($urandom_range(99) < p_hold)) begin
            ing_sob = 0; ing_eob = 0;
          end
        end
      end
      ing_slot = 6'(cyc);
      rnd_l = $urandom_range(99) < p_grant;
      rnd_c = $urandom_range(99) < p_grant;
      rnd_e = $urandom_range(99) < p_grant;
      rnd_a = $urandom_range(99) < p_grant;
      rnd_w = $urandom_range(99) < p_grant;
      lookup_entry = (taken[1] && $urandom_range(99) < p_dis) ? 32'h0000_0001 : 32'h8000_0001;
      lookup_entry[16:13] = 4'($urandom_range(15));
      fp_next = $urandom_range(99) < p_fail;
      #1;
      if (verbose) begin
        $display("c%0d la=%0d tk=%b in=%b%b%b lk=%b/%b lv=%b fv=%b cl=%b/%b ok=%b fl=%b end=%b ab=%b/%b nx=%b ab=%b wr=%b/%b last=%b wrt=%b fifo=%0d rc=%0d head=%0d valid=%b sent=%b claimed=%b ent=%b room=%b",
          cyc, lookup_age, taken, ing_valid, ing_sob, ing_eob, lookup_req, lookup_ack, lookup_valid, figures_valid, claim_req, claim_accept, claim_ok, claim_fail,
          end_req, abort_req, end_accept, u_lane.end_next_valid, abort_accept, wr_req, wr_grant, wr_last, wr_write, u_lane.fifo_count,
          u_lane.record_count, u_lane.head, u_lane.record_valid, u_lane.record_sent, u_lane.record_claimed, u_lane.record_entry, u_lane.room);
      end
      // checks (in_* is this cycle's view of the lane)
      if (u_lane.start && !u_lane.room) begin
        $display("ERROR c%0d: ing_sob finds every record busy", cyc); errors++;
      end
      if (u_lane.fifo_count[3] && (u_lane.word_push || u_lane.completion_marker)) begin
        $display("ERROR c%0d: entry meets full fifo", cyc); errors++;
      end
      alloc_r = (u_lane.start && u_lane.room) ? int'(u_lane.allocate_index) : -1;
      if (alloc_r >= 0) sob_cycle[alloc_r] = cyc;
      if (u_lane.context_load && (cyc - sob_cycle[u_lane.claim_owner] > max_claim)) max_claim = cyc - sob_cycle[u_lane.claim_owner];
      if (u_lane.claimed_abort || u_lane.direct_abort) begin
        if (abort_start >= 0) begin
          $display("ERROR c%0d: a second abort before the first is taken", cyc); errors++;
        end
        abort_start = cyc;
        expected_abort = u_lane.claimed_abort ? u_lane.record_buffer[u_lane.frame_index] : u_lane.claim_buffer;
        if (u_lane.claimed_abort && (u_lane.claim_buffer != expected_abort)) begin
          $display("ERROR c%0d: claim_buffer does not name the aborted record's buffer", cyc); errors++;
        end
      end
      if (abort_req && abort_accept) begin
        if (abort_start < 0 || abort_buffer != expected_abort) begin
          $display("ERROR c%0d: abort of buffer %0d taken, expected %0d", cyc, abort_buffer, expected_abort); errors++;
        end
        if (cyc - abort_start > max_abort) max_abort = cyc - abort_start;
        abort_start = -1;
      end
      if (u_lane.push) push_cycle[u_lane.fifo_write_pointer[2:0]] = cyc;
      if (wr_grant && (cyc - push_cycle[u_lane.fifo_read_pointer[2:0]] > max_entry)) max_entry = cyc - push_cycle[u_lane.fifo_read_pointer[2:0]];
      if (int'(u_lane.fifo_count) > max_fifo) max_fifo = int'(u_lane.fifo_count);
      @(negedge clk);
      for (int r = 0; r < R; r++) begin
        if (r == alloc_r || !u_lane.record_valid[r] || ((u_lane.frame_state == 2'd1) && (u_lane.frame_index == 3'(r))))
          closed_age[r] = 0;
        else
          closed_age[r]++;
        if (closed_age[r] > max_age) begin
          max_age = closed_age[r];
          if (verbose) $display("  new max hold %0d record %0d at edge %0d", max_age, r, cyc+1);
        end
        if (closed_age[r] == limit) begin
          $display("ERROR edge %0d: record %0d held %0d after end", cyc+1, r, limit); errors++;
        end
      end
    end
    $display("DONE seed=%0d errors=%0d max_hold=%0d max_fifo=%0d max_claim=%0d max_abort=%0d max_entry=%0d",
             seed, errors, max_age, max_fifo, max_claim, max_abort, max_entry);
    $finish;
  end
endmodule
