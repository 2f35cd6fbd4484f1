// Burst records of every lane of rcs2_combiner under legal input.
//
// The block is the real top level and its real lanes, plan table, write
// crossbar and burst table. stubs.v and abstract.py leave out the SRAM
// contents, the decoder side and the APB clock crossing, whose outputs
// become free inputs (see README.rst), and turn each clock gate into the
// load enable of the flip-flops that it clocks.
//
// Assumptions (all of them):
//   A1 rst_n is low in the first cycle and high after it; test_mode and
//      scan_en are low (functional mode).
//   A2 each lane takes at most one ing_valid in any SYMBOL_GAP cycles
//      (legal input: SYMBOL_GAP = 10); ing_sob, ing_eob, ing_slot,
//      ing_scale and ing_llr are free.
//   A3 the core side of the APB crossing raises access_req at most once in
//      ACCESS_GAP = 3 cycles (the real crossing needs at least 7, or 3 when
//      an APB reset cuts a transfer short, see README.rst); its write flag,
//      address and data are free. The proof tasks take ACCESS_GAP = 2,
//      which access_spacing.sby proves on apb_cdc.
module records_check #(
  parameter int NUM_CARRIERS = 8,
  parameter int SYMBOL_GAP = 10,
  parameter int ACCESS_GAP = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_CARRIERS-1:0]    ing_valid,
  input  logic [NUM_CARRIERS-1:0]    ing_sob,
  input  logic [NUM_CARRIERS-1:0]    ing_eob,
  input  logic [6*NUM_CARRIERS-1:0]  ing_slot,
  input  logic [8*NUM_CARRIERS-1:0]  ing_scale,
  input  logic [24*NUM_CARRIERS-1:0] ing_llr,
  input  logic [1:0]                 dec_ready
);

  localparam int N = NUM_CARRIERS;

  logic [1:0]  dec_valid;
  logic [1:0]  dec_sob;
  logic [1:0]  dec_eob;
  logic [59:0] dec_llr;
  logic [63:0] dec_desc;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [8:0]  scan_out;

  rcs2_combiner #(
    .NUM_CARRIERS (N)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_sob     (ing_sob),
    .ing_eob     (ing_eob),
    .ing_slot    (ing_slot),
    .ing_scale   (ing_scale),
    .ing_llr     (ing_llr),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_sob     (dec_sob),
    .dec_eob     (dec_eob),
    .dec_llr     (dec_llr),
    .dec_desc    (dec_desc),
    .apb_pclk    (clk),
    .apb_presetn (rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // A1: one reset cycle. reset_sync holds the core in reset in cycle 2,
  // and the properties count from cycle 3 on.
  logic [1:0] cycle = 2'd0;
  logic       active;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign active = cycle == 2'd3;

  always_comb begin
    assume (rst_n == (cycle != 2'd0));
  end

  // A2: cycles since the lane's last ing_valid, saturating
  logic [N-1:0][3:0] since;

  initial begin
    for (int c = 0; c < N; c++) begin
      since[c] = 4'd15;
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_input
    always_ff @(posedge clk) begin
      if (ing_valid[c]) begin
        since[c] <= 4'd1;
      end else if (since[c] != 4'd15) begin
        since[c] <= since[c] + 4'd1;
      end
    end

    always_comb begin
      assume (!ing_valid[c] || since[c] >= 4'(SYMBOL_GAP));
    end
  end

  // A3: spacing of the APB crossing's core-side requests
  logic [3:0] access_since = 4'd15;

  always_ff @(posedge clk) begin
    if (u_dut.access_req) begin
      access_since <= 4'd1;
    end else if (access_since != 4'd15) begin
      access_since <= access_since + 4'd1;
    end
  end

  always_comb begin
    assume (!u_dut.access_req || access_since >= 4'(ACCESS_GAP));
  end

  // properties
  logic [N-1:0] three;
  logic [N-1:0] two;
  logic [N-1:0] overrun;

  for (genvar c = 0; c < N; c++) begin : g_lane
    assign three[c] = u_dut.u_lane[c].u_lane.record_count == 2'd3;
    assign two[c] = u_dut.u_lane[c].u_lane.record_count == 2'd2;
    assign overrun[c] = u_dut.u_lane[c].u_lane.start && !u_dut.u_lane[c].u_lane.room;
  end

  // Cycles since each record's burst was closed, while the record is held:
  // since its ing_sob for a one-symbol burst, since its ing_eob, or since
  // the ing_sob that aborted it (a burst aborted before its claim is
  // answered leaves at once). A third record is taken 20 cycles or more
  // after the oldest record's ing_eob, or 10 or more after the ing_sob that
  // aborted it, so three records held need about 20 cycles here after an
  // ing_eob and about 10 after an abort. Task hold covers 8 to 21 cycles.
`ifdef HOLD_COVERS
  logic [N-1:0][2:0][4:0] wait_cycles;
  logic [N-1:0][2:0]      held;

  for (genvar c = 0; c < N; c++) begin : g_wait
    assign held[c] = u_dut.u_lane[c].u_lane.record_valid;

    for (genvar r = 0; r < 3; r++) begin : g_record
      always_ff @(posedge clk) begin
        if (!u_dut.core_rst_n) begin
          wait_cycles[c][r] <= '0;
        end else if (u_dut.u_lane[c].u_lane.start && u_dut.u_lane[c].u_lane.room
                     && u_dut.u_lane[c].u_lane.allocate_index == 2'(r)) begin
          wait_cycles[c][r] <= '0;
        end else if (u_dut.u_lane[c].u_lane.frame_state == 2'd1
                     && u_dut.u_lane[c].u_lane.frame_index == 2'(r)) begin
          wait_cycles[c][r] <= '0;
        end else if (wait_cycles[c][r] != 5'd31) begin
          wait_cycles[c][r] <= wait_cycles[c][r] + 5'd1;
        end
      end
    end
  end

  for (genvar h = 8; h <= 21; h++) begin : g_hold
    logic reached;

    always_comb begin
      reached = 1'b0;
      for (int c = 0; c < N; c++) begin
        for (int r = 0; r < 3; r++) begin
          reached = reached || (held[c][r] && wait_cycles[c][r] >= 5'(h));
        end
      end
    end

    always_comb begin
      if (active) begin
        cover (reached);
      end
    end
  end
`endif

  // Invariants for k-induction. They are asserted together with the
  // properties, so an induction that passes proves them as well.
`ifdef LEMMAS
  for (genvar c = 0; c < N; c++) begin : g_lemma_lane
    logic [1:0] head;
    logic [1:0] count;
    logic [2:0] valid;
    logic [2:0] ring;
    logic [2:0] fifo_count;
    logic [4:0] fifo_sum;

    assign head = u_dut.u_lane[c].u_lane.head;
    assign count = u_dut.u_lane[c].u_lane.record_count;
    assign valid = u_dut.u_lane[c].u_lane.record_valid;
    assign fifo_count = u_dut.u_lane[c].u_lane.fifo_count;

    // lookups, entries and figures go oldest first
    function automatic logic prefix(logic [2:0] flags);
      logic [2:0] ranked;
      for (int k = 0; k < 3; k++) begin
        ranked[k] = (k < int'(count)) && flags[(int'(head) + k) % 3];
      end
      return !(ranked[1] && !ranked[0]) && !(ranked[2] && !ranked[1]);
    endfunction

    // the valid records run from the head in ring order
    always_comb begin
      ring = '0;
      for (int k = 0; k < 3; k++) begin
        if (k < int'(count)) begin
          ring[(int'(head) + k) % 3] = 1'b1;
        end
      end
    end

    always_comb begin
      fifo_sum = '0;
      for (int r = 0; r < 3; r++) begin
        if (valid[r]) begin
          fifo_sum = fifo_sum + 5'(u_dut.u_lane[c].u_lane.record_entries[r]);
        end
      end
    end

    always_comb begin
      if (active) begin
        ring_index: assert (head != 2'd3 && u_dut.u_lane[c].u_lane.frame_index != 2'd3
                            && u_dut.u_lane[c].u_lane.frame_state != 2'd3
                            && u_dut.u_lane[c].u_lane.lookup_owner != 2'd3);
        ring_valid: assert (valid == ring);
        asked_order: assert (prefix(u_dut.u_lane[c].u_lane.record_asked) && prefix(u_dut.u_lane[c].u_lane.record_entry)
                             && prefix(u_dut.u_lane[c].u_lane.record_figured));
        frame_youngest: assert (u_dut.u_lane[c].u_lane.frame_state != 2'd1
                                || (valid[u_dut.u_lane[c].u_lane.frame_index]
                                    && u_dut.u_lane[c].u_lane.frame_index == u_dut.u_lane[c].u_lane.youngest));
        fifo_entries: assert (fifo_count <= 3'd4 && 5'(fifo_count) == fifo_sum);
        fifo_order: assert ((u_dut.u_lane[c].u_lane.record_entries[head] != 3'd0 || fifo_count == 3'd0)
                            && (!u_dut.u_lane[c].u_lane.granted
                                || (u_dut.u_lane[c].u_lane.context_valid && valid[head]
                                    && u_dut.u_lane[c].u_lane.record_entries[head] != 3'd0)));
        claim_owner: assert ((!u_dut.u_lane[c].u_lane.context_valid && !u_dut.u_lane[c].u_lane.claim_req
                              && !(u_dut.u_lane[c].u_lane.claim_wait && !u_dut.u_lane[c].u_lane.claim_orphan))
                             || (valid[head] && u_dut.u_lane[c].u_lane.record_entry[head]
                                 && !u_dut.u_lane[c].u_lane.record_disabled[head]));
        claim_single: assert (!(u_dut.u_lane[c].u_lane.claim_req && u_dut.u_lane[c].u_lane.claim_wait));
        claim_context: assert (!u_dut.u_lane[c].u_lane.context_valid
                               || (!u_dut.u_lane[c].u_lane.claim_req && !u_dut.u_lane[c].u_lane.claim_wait));
        claim_answer: assert (u_dut.u_lane[c].u_lane.claim_wait
                              == (u_dut.u_burst_table.claim_lane[c] || u_dut.u_burst_table.claim_ok[c]
                                  || u_dut.u_burst_table.claim_fail[c]));
        claim_stage: assert (!(u_dut.u_burst_table.claim_lane[c]
                               && (u_dut.u_burst_table.claim_ok[c] || u_dut.u_burst_table.claim_fail[c]))
                             && !(u_dut.u_burst_table.claim_ok[c] && u_dut.u_burst_table.claim_fail[c]));
        lookup_pipe: assert (u_dut.u_lane[c].u_lane.flight_valid
                             == {u_dut.u_plan.figures_valid[c], u_dut.u_plan.quotient_lane[c],
                                 u_dut.u_plan.product_lane[c], u_dut.u_plan.lookup_valid[c],
                                 u_dut.u_plan.lane_reading[c], u_dut.u_plan.lane_latched[c]});
        input_pipe: assert ((!u_dut.u_lane[c].u_lane.in_valid || since[c] == 4'd1)
                            && (!u_dut.u_lane[c].u_lane.product_valid || since[c] == 4'd2)
                            && since[c] != 4'd0);
      end
    end

    // A last entry in the fifo is the final entry of its record, a marker
    // (no write) is always a last entry, and an open burst has none.
    logic [2:0] bound [3];
    logic [3:0] fifo_ok;
    logic       open_burst;
    logic [2:0] open_start;

    assign open_burst = u_dut.u_lane[c].u_lane.frame_state == 2'd1;
    assign open_start = (count <= 2'd1) ? 3'd0 : bound[int'(count) - 2];

    always_comb begin
      bound[0] = u_dut.u_lane[c].u_lane.record_entries[head];
      bound[1] = bound[0] + ((count >= 2'd2) ? u_dut.u_lane[c].u_lane.record_entries[(int'(head) + 1) % 3] : 3'd0);
      bound[2] = bound[1] + ((count == 2'd3) ? u_dut.u_lane[c].u_lane.record_entries[(int'(head) + 2) % 3] : 3'd0);
      for (int q = 0; q < 4; q++) begin
        logic [33:0] entry;
        entry = u_dut.u_lane[c].u_lane.fifo_storage[2'(u_dut.u_lane[c].u_lane.fifo_read_pointer[1:0] + 2'(q))];
        fifo_ok[q] = (3'(q) >= fifo_count)
                     || ((!entry[33] || 3'(q + 1) == bound[0] || 3'(q + 1) == bound[1] || 3'(q + 1) == bound[2])
                         && (entry[32] || entry[33])
                         && !(open_burst && 3'(q) >= open_start && entry[33]));
      end
    end

    // a record whose burst has ended holds its last entry, unless the last
    // word is still in the scale stage
    logic [2:0] ended_ok;

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        int rank;
        logic [2:0] final_position;
        logic [33:0] entry;
        rank = (r - int'(head) + 3) % 3;
        final_position = bound[rank] - 3'd1;
        entry = u_dut.u_lane[c].u_lane.fifo_storage[2'(u_dut.u_lane[c].u_lane.fifo_read_pointer[1:0] + final_position[1:0])];
        ended_ok[r] = !valid[r]
                      || (u_dut.u_lane[c].u_lane.frame_state == 2'd1 && u_dut.u_lane[c].u_lane.frame_index == 2'(r))
                      || (u_dut.u_lane[c].u_lane.product_valid && u_dut.u_lane[c].u_lane.product_last
                          && u_dut.u_lane[c].u_lane.product_index == 2'(r))
                      || (u_dut.u_lane[c].u_lane.record_entries[r] != 3'd0 && entry[33]);
      end
    end

    always_comb begin
      if (active) begin
        fifo_last: assert (fifo_ok == 4'hf);
        record_ended: assert (ended_ok == 3'b111);
      end
    end

    // a record waits for its plan entry only while its lookup is pending or
    // in flight, and for its figures only while they are in flight
    for (genvar r = 0; r < 3; r++) begin : g_record
      logic entry_coming;
      logic figures_coming;
      logic [2:0] entry_count;
      logic [2:0] figures_count;

      always_comb begin
        entry_count = 3'(u_dut.u_lane[c].u_lane.lookup_req && u_dut.u_lane[c].u_lane.lookup_owner == 2'(r));
        figures_count = '0;
        for (int k = 0; k < 6; k++) begin
          if (u_dut.u_lane[c].u_lane.flight_valid[k] && !u_dut.u_lane[c].u_lane.flight_stale[k]
              && u_dut.u_lane[c].u_lane.flight_owner[k] == 2'(r)) begin
            if (k <= 2) begin
              entry_count = entry_count + 3'd1;
            end else begin
              figures_count = figures_count + 3'd1;
            end
          end
        end
        entry_coming = entry_count != '0;
        figures_coming = figures_count != '0;
      end

      always_comb begin
        if (active) begin
          record_stage: assert (!valid[r]
                                || ((!u_dut.u_lane[c].u_lane.record_figured[r] || u_dut.u_lane[c].u_lane.record_entry[r])
                                    && (!u_dut.u_lane[c].u_lane.record_entry[r] || u_dut.u_lane[c].u_lane.record_asked[r])
                                    && (!u_dut.u_lane[c].u_lane.record_disabled[r] || u_dut.u_lane[c].u_lane.record_entry[r])));
          entry_single: assert (entry_count <= 3'd1
                                && (!entry_coming || (valid[r] && u_dut.u_lane[c].u_lane.record_asked[r]
                                                      && !u_dut.u_lane[c].u_lane.record_entry[r])));
          figures_single: assert (figures_count <= 3'd1
                                  && (!figures_coming || (valid[r] && u_dut.u_lane[c].u_lane.record_entry[r]
                                                          && !u_dut.u_lane[c].u_lane.record_figured[r])));
        end
      end

      always_comb begin
        if (active) begin
          entry_progress: assert (!valid[r] || !u_dut.u_lane[c].u_lane.record_asked[r]
                                  || u_dut.u_lane[c].u_lane.record_entry[r] || entry_coming);
          figures_progress: assert (!valid[r] || !u_dut.u_lane[c].u_lane.record_entry[r]
                                    || u_dut.u_lane[c].u_lane.record_disabled[r]
                                    || u_dut.u_lane[c].u_lane.record_figured[r] || figures_coming);
        end
      end
    end

    for (genvar k = 0; k < 6; k++) begin : g_flight
      always_comb begin
        if (active) begin
          flight_index: assert (u_dut.u_lane[c].u_lane.flight_owner[k] != 2'd3);
        end
      end
    end
  end

  always_comb begin
    if (active) begin
      claim_register: assert ((u_dut.u_burst_table.claim_lane & (u_dut.u_burst_table.claim_lane - 1'b1)) == '0
                              && u_dut.u_burst_table.claim_valid == (u_dut.u_burst_table.claim_lane != '0));
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lemma_bank
    always_comb begin
      if (active) begin
        bank_pointer: assert (u_dut.u_write_xbar.last_served[k] != '0
                              && (u_dut.u_write_xbar.last_served[k] & (u_dut.u_write_xbar.last_served[k] - 1'b1)) == '0);
      end
    end
  end

  // every oldest-first arbiter keeps a total order: no three lanes in a cycle
  for (genvar i = 0; i < N; i++) begin : g_lemma_i
    for (genvar j = i + 1; j < N; j++) begin : g_lemma_j
      for (genvar k = j + 1; k < N; k++) begin : g_lemma_k
        logic [3:0] ij;
        logic [3:0] jk;
        logic [3:0] ik;

        assign ij = {u_dut.u_plan.g_first[i].g_pair[j].first, u_dut.u_burst_table.g_claim_first[i].g_pair[j].first,
                     u_dut.u_burst_table.g_first[i].g_pair[j].first, u_dut.u_burst_table.g_abort_first[i].g_pair[j].first};
        assign jk = {u_dut.u_plan.g_first[j].g_pair[k].first, u_dut.u_burst_table.g_claim_first[j].g_pair[k].first,
                     u_dut.u_burst_table.g_first[j].g_pair[k].first, u_dut.u_burst_table.g_abort_first[j].g_pair[k].first};
        assign ik = {u_dut.u_plan.g_first[i].g_pair[k].first, u_dut.u_burst_table.g_claim_first[i].g_pair[k].first,
                     u_dut.u_burst_table.g_first[i].g_pair[k].first, u_dut.u_burst_table.g_abort_first[i].g_pair[k].first};

        always_comb begin
          if (active) begin
            age_order: assert (((ij & jk) & ~ik) == '0 && ((~ij & ~jk) & ik) == '0);
          end
        end
      end
    end
  end
`endif

  // Time since each record's burst closed: counted from its ing_eob, from
  // its ing_sob for a one-symbol burst, or from the ing_sob that aborted it
  // with a claim answered. A record closed CLOSE_HOLD + 1 cycles ago, or
  // ABORT_HOLD + 1 cycles ago after an abort, is the oldest of three records
  // when the next two bursts come as early as the symbol rule allows, so
  // these bounds give not_three.
`ifdef AGES
  localparam int CLOSE_HOLD = 19;
  localparam int ABORT_HOLD = 9;

  for (genvar c = 0; c < N; c++) begin : g_age_lane
    logic [2:0][4:0] ages;
    logic [2:0]      abort_flags;

    for (genvar r = 0; r < 3; r++) begin : g_age
      logic [4:0] age;
      logic       aborted;

      assign ages[r] = age;
      assign abort_flags[r] = aborted;

      always_ff @(posedge clk) begin
        if (u_dut.u_lane[c].u_lane.start && u_dut.u_lane[c].u_lane.room
            && u_dut.u_lane[c].u_lane.allocate_index == 2'(r)) begin
          age <= '0;
          aborted <= 1'b0;
        end else if (u_dut.u_lane[c].u_lane.frame_state == 2'd1 && u_dut.u_lane[c].u_lane.frame_index == 2'(r)) begin
          age <= '0;
          aborted <= u_dut.u_lane[c].u_lane.abort_marker;
        end else if (age != 5'd31) begin
          age <= age + 5'd1;
        end
      end

      always_comb begin
        if (active && u_dut.core_rst_n) begin
          record_age: assert (!u_dut.u_lane[c].u_lane.record_valid[r]
                              || age <= 5'(aborted ? ABORT_HOLD : CLOSE_HOLD));
        end
      end
    end

    // an older record closed no later than a younger one, and an open
    // burst has just closed for this count
    logic [1:0] head;
    logic [1:0] count;

    assign head = u_dut.u_lane[c].u_lane.head;
    assign count = u_dut.u_lane[c].u_lane.record_count;

    always_comb begin
      if (active && u_dut.core_rst_n) begin
        age_order: assert ((count < 2'd2 || ages[head] >= ages[(int'(head) + 1) % 3])
                           && (count < 2'd3 || ages[(int'(head) + 1) % 3] >= ages[(int'(head) + 2) % 3]));
        age_open: assert (u_dut.u_lane[c].u_lane.frame_state != 2'd1
                          || ages[u_dut.u_lane[c].u_lane.frame_index] == '0);
        aborted_head: assert ((abort_flags & u_dut.u_lane[c].u_lane.record_valid & ~(3'b001 << head)) == '0);
      end
    end
  end
`endif

  // Guided searches: lane N-1 follows a fixed pattern and the other lanes
  // are free. GUIDE_ABORT opens burst A at cycle 3 with a second symbol at
  // 13, then B aborts A and C follows; GUIDE_CHAIN sends a one-symbol burst
  // every ten cycles from cycle 3.
`ifdef GUIDE_ABORT
  `define GUIDED
`endif
`ifdef GUIDE_CHAIN
  `define GUIDED
`endif
`ifdef GUIDED
  logic [6:0] step_count = '0;
  logic [1:0] victim_starts = '0;

  always_ff @(posedge clk) begin
    if (step_count != 7'd127) begin
      step_count <= step_count + 7'd1;
    end
    if (ing_valid[N-1] && ing_sob[N-1] && step_count > 7'd13 && victim_starts != 2'd3) begin
      victim_starts <= victim_starts + 2'd1;
    end
  end

  always_comb begin
`ifdef GUIDE_ABORT
    if (step_count == 7'd3) begin
      assume (ing_valid[N-1] && ing_sob[N-1] && !ing_eob[N-1]);
    end else if (step_count == 7'd13) begin
      assume (ing_valid[N-1] && !ing_sob[N-1] && !ing_eob[N-1]);
    end else if (step_count < 7'd23) begin
      assume (!ing_valid[N-1]);
    end else if (victim_starts == 2'd0) begin
      assume (!ing_valid[N-1] || (ing_sob[N-1] && !ing_eob[N-1]));
    end else if (victim_starts == 2'd1) begin
      assume (!ing_valid[N-1] || ing_sob[N-1]);
    end else begin
      assume (!ing_valid[N-1]);
    end
`else
    if (step_count >= 7'd3 && (step_count - 7'd3) % 7'd10 == 7'd0) begin
      assume (ing_valid[N-1] && ing_sob[N-1] && ing_eob[N-1]);
    end else begin
      assume (!ing_valid[N-1]);
    end
`endif
  end

  always_comb begin
    if (active) begin
      guided_abort: cover (u_dut.u_lane[N-1].u_lane.abort_marker);
      guided_three: cover (three[N-1]);
    end
  end
`endif

  // the task picks its properties (chformal in records.sby)
  always_comb begin
    if (active) begin
      // reachable: the harness reaches two records held in a lane
      two_held: cover (two != '0);
      // the question: three records held in a lane
      three_held: cover (three != '0);
      not_three: assert (three == '0);
      no_overrun: assert (overrun == '0);
    end
  end

endmodule
