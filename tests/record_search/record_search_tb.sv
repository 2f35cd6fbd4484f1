// Random legal ingress on every lane, with the lanes' burst records watched
// from inside the design. It measures how long a one-symbol burst holds its
// record and counts bursts dropped for want of a record. It reaches inside
// the design, so it is a probe and not part of the testbench.
module record_search_tb;
  localparam int N = `CARRIERS;
  localparam int R = `RECORDS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [N-1:0] ing_valid;
  logic [N-1:0] ing_sob;
  logic [N-1:0] ing_eob;
  logic [6*N-1:0] ing_slot;
  logic [8*N-1:0] ing_scale;
  logic [24*N-1:0] ing_llr;
  logic [1:0] dec_valid;
  logic [1:0] dec_ready;
  logic [1:0] dec_sob;
  logic [1:0] dec_eob;
  logic [59:0] dec_llr;
  logic [63:0] dec_desc;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [8:0] scan_out;

  rcs2_combiner #(.NUM_CARRIERS(N)) dut (
    .clk(clk), .rst_n(rst_n), .ing_valid(ing_valid), .ing_sob(ing_sob), .ing_eob(ing_eob),
    .ing_slot(ing_slot), .ing_scale(ing_scale), .ing_llr(ing_llr),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_sob(dec_sob), .dec_eob(dec_eob),
    .dec_llr(dec_llr), .dec_desc(dec_desc), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

  always #6.51 clk = ~clk;
  always #20 apb_pclk = ~apb_pclk;

  // lane internals
  wire [N-1:0] lane_start;
  wire [N-1:0] lane_room;
  wire [N-1:0] lane_single;
  wire [N-1:0] lane_fifo_drop;
  wire [1:0] lane_allocate [N];
  wire [R*N-1:0] record_valid;
  wire [R*N-1:0] record_keep;

  for (genvar c = 0; c < N; c++) begin : g_lane
    assign lane_start[c] = dut.u_lane[c].u_lane.start;
    assign lane_room[c] = dut.u_lane[c].u_lane.room;
    assign lane_single[c] = dut.u_lane[c].u_lane.in_eob;
    assign lane_allocate[c] = dut.u_lane[c].u_lane.allocate_index;
    assign lane_fifo_drop[c] = dut.u_lane[c].u_lane.fifo_count[2]
      && (dut.u_lane[c].u_lane.word_push || dut.u_lane[c].u_lane.abort_marker || dut.u_lane[c].u_lane.completion_marker);
    assign record_valid[R*c +: R] = dut.u_lane[c].u_lane.record_valid;
    assign record_keep[R*c +: R] = dut.u_lane[c].u_lane.keep;
  end

  int seed;
  int cycles;
  int random_buffers;
  int cycle = 0;
  int record_drops = 0;
  int fifo_drops = 0;
  int claim_fails = 0;
  int hold_max = 0;
  int hold_lane = -1;
  int born [N][R];
  bit single [N][R];

  // stimulus mix, drawn once a seed
  int sob_percent;
  int eob_percent;
  int abort_percent;
  int send_percent;
  int gap_max;
  int aligned_percent;

  // chain mode: one lane sends one-symbol bursts every ten cycles and the
  // others start a burst every eleven, with rare gaps
  int chain;
  int victim;
  int chain_period;
  int jitter_percent;
  int single_percent;
  int phase;

  int next_allowed [N];
  bit open [N];
  int slot_count [N];

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    if (!$value$plusargs("random_buffers=%d", random_buffers))
      random_buffers = 1;
    void'($urandom(seed));

    // plan: every entry enabled, one to three couples
    for (int e = 0; e < 512; e++) begin
      int carrier;
      int couples;
      int rate;
      int buffer;
      carrier = e / 64;
      couples = 1 + $urandom % 3;
      rate = $urandom % 7;
      buffer = random_buffers ? $urandom % 16 : 2 * carrier + (e % 2);
      dut.u_plan.u_sram.u_macro.memory[e] = {1'b1, 14'd0, 4'(buffer), 3'(rate), 10'(couples)};
    end

    sob_percent = 30 + $urandom % 70;
    eob_percent = 30 + $urandom % 70;
    abort_percent = $urandom % 20;
    send_percent = 20 + $urandom % 80;
    gap_max = $urandom % 6;
    aligned_percent = $urandom % 100;
    if (!$value$plusargs("chain=%d", chain))
      chain = 0;
    victim = 0;
    chain_period = 11;
    jitter_percent = 0;
    if (chain) begin
      victim = $urandom % N;
      jitter_percent = $urandom % 3;
      void'($value$plusargs("victim=%d", victim));
      void'($value$plusargs("period=%d", chain_period));
      void'($value$plusargs("jitter=%d", jitter_percent));
      single_percent = $test$plusargs("single") ? 100 : eob_percent;
    end
    ing_valid = '0;
    ing_sob = '0;
    ing_eob = '0;
    ing_slot = '0;
    ing_scale = '0;
    ing_llr = '0;
    dec_ready = 2'b11;
    for (int c = 0; c < N; c++) begin
      next_allowed[c] = 0;
      open[c] = 1'b0;
      slot_count[c] = 0;
    end
    if (chain) begin
      phase = $urandom % 10;
      void'($value$plusargs("phase=%d", phase));
      next_allowed[victim] = phase;
    end

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge clk);

    // at most one symbol in ten cycles a lane
    forever begin
      bit aligned;
      @(negedge clk);
      cycle++;
      ing_valid = '0;
      ing_sob = '0;
      ing_eob = '0;
      dec_ready = ($urandom % 100 < 90) ? 2'b11 : 2'($urandom);
      aligned = ($urandom % 100) < aligned_percent;
      for (int c = 0; c < N; c++) begin
        bit go;
        go = cycle >= next_allowed[c] && (aligned ? cycle % 10 == 0 : ($urandom % 100) < send_percent);
        if (chain)
          go = cycle >= next_allowed[c];
        if (go && chain) begin
          ing_valid[c] = 1'b1;
          ing_sob[c] = 1'b1;
          ing_eob[c] = c == victim || ($urandom % 100) < single_percent;
          slot_count[c]++;
          ing_slot[6*c +: 6] = 6'(slot_count[c]);
          ing_scale[8*c +: 8] = 8'($urandom);
          ing_llr[24*c +: 24] = 24'($urandom);
          open[c] = !ing_eob[c];
          next_allowed[c] = cycle + ((c == victim) ? 10 : chain_period)
                            + ((($urandom % 100) < jitter_percent) ? 1 + $urandom % 3 : 0);
        end else if (go) begin
          bit sob;
          bit eob;
          sob = !open[c] || ($urandom % 100) < abort_percent;
          eob = ($urandom % 100) < eob_percent;
          if (!open[c] && ($urandom % 100) >= sob_percent)
            sob = 1'b1;
          ing_valid[c] = 1'b1;
          ing_sob[c] = sob;
          ing_eob[c] = eob;
          if (sob) begin
            slot_count[c]++;
            ing_slot[6*c +: 6] = 6'(slot_count[c]);
            ing_scale[8*c +: 8] = 8'($urandom);
          end
          ing_llr[24*c +: 24] = 24'($urandom);
          open[c] = !eob;
          next_allowed[c] = cycle + 10 + (($urandom % 100 < 70) ? 0 : $urandom % (gap_max + 1));
        end
      end
      if (cycle >= cycles) begin
        $display("RECORD_SEARCH seed=%0d records=%0d drops=%0d hold_max=%0d lane=%0d fifo_drops=%0d claim_fails=%0d",
                 seed, R, record_drops, hold_max, hold_lane, fifo_drops, claim_fails);
        if (chain)
          $display("RECORD_CHAIN seed=%0d victim=%0d period=%0d jitter=%0d phase=%0d", seed, victim, chain_period, jitter_percent,
                   phase);
        $finish;
      end
    end
  end

  // records taken and freed
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < N; c++) begin
        if (dut.claim_fail[c])
          claim_fails++;
        if (lane_fifo_drop[c])
          fifo_drops++;
        if (lane_start[c] && !lane_room[c]) begin
          record_drops++;
          $display("RECORD DROP lane %0d cycle %0d", c, cycle);
        end
        for (int r = 0; r < R; r++) begin
          if (record_valid[R*c + r] && !record_keep[R*c + r] && single[c][r] && cycle - born[c][r] > hold_max) begin
            hold_max = cycle - born[c][r];
            hold_lane = c;
          end
        end
        if (lane_start[c] && lane_room[c]) begin
          born[c][lane_allocate[c]] = cycle;
          single[c][lane_allocate[c]] = lane_single[c];
        end
      end
    end
  end

endmodule
