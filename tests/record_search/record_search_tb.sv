// Random legal ingress on every lane, with the lanes' burst records watched
// from inside the design. It reaches inside the design, so it is a probe and
// not part of the testbench. The modes are described in README.rst.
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
  wire [N-1:0] lane_symbol;
  wire [N-1:0] lane_abort_start;
  wire [N-1:0] lane_fifo_drop;
  wire [1:0] lane_allocate [N];
  wire [1:0] lane_frame [N];
  wire [3:0] lane_fifo_count [N];
  wire [R*N-1:0] record_valid;
  wire [R*N-1:0] record_keep;
  wire [R*N-1:0] record_aborted;

  for (genvar c = 0; c < N; c++) begin : g_lane
    assign lane_start[c] = dut.u_lane[c].u_lane.start;
    assign lane_room[c] = dut.u_lane[c].u_lane.room;
    assign lane_single[c] = dut.u_lane[c].u_lane.in_eob;
    assign lane_symbol[c] = dut.u_lane[c].u_lane.accept && !dut.u_lane[c].u_lane.in_sob;
    assign lane_abort_start[c] = dut.u_lane[c].u_lane.start
      && dut.u_lane[c].u_lane.frame_state == 2'd1;
    assign lane_allocate[c] = dut.u_lane[c].u_lane.allocate_index;
    assign lane_frame[c] = dut.u_lane[c].u_lane.frame_index;
    assign lane_fifo_count[c] = dut.u_lane[c].u_lane.fifo_count;
    assign lane_fifo_drop[c] = dut.u_lane[c].u_lane.fifo_count[3]
      && (dut.u_lane[c].u_lane.word_push || dut.u_lane[c].u_lane.abort_marker || dut.u_lane[c].u_lane.completion_marker);
    assign record_valid[R*c +: R] = dut.u_lane[c].u_lane.record_valid;
    assign record_keep[R*c +: R] = dut.u_lane[c].u_lane.keep;
    assign record_aborted[R*c +: R] = dut.u_lane[c].u_lane.record_aborted;
  end

  // the victim's events, indexed by lane at run time
  wire [N-1:0] lane_lookup_req;
  wire [N-1:0] lane_lookup_take;
  wire [N-1:0] lane_deliver;
  wire [N-1:0] lane_claim_issue;
  wire [N-1:0] lane_claim_req;
  wire [N-1:0] lane_claim_take;
  wire [N-1:0] lane_claim_ok;
  wire [N-1:0] lane_claim_fail;
  wire [N-1:0] lane_context_load;
  wire [N-1:0] lane_wr_req;
  wire [N-1:0] lane_last_req;
  wire [N-1:0] lane_last_grant;
  wire [N-1:0] lane_abort_raise;
  wire [N-1:0] lane_abort_marker;
  wire [N-1:0] lane_end_req;
  wire [N-1:0] lane_end_take;
  wire [N-1:0] lane_end_abort;
  wire [1:0] lane_head [N];
  wire [1:0] lane_lookup_owner [N];
  wire [1:0] lane_response_owner [N];
  wire [1:0] lane_claim_owner [N];

  for (genvar c = 0; c < N; c++) begin : g_event
    assign lane_lookup_req[c] = dut.u_lane[c].u_lane.lookup_req;
    assign lane_lookup_take[c] = dut.u_lane[c].u_lane.lookup_req && dut.u_lane[c].u_lane.lookup_ack;
    assign lane_deliver[c] = dut.u_lane[c].u_lane.deliver;
    assign lane_claim_issue[c] = dut.u_lane[c].u_lane.claim_issue;
    assign lane_claim_req[c] = dut.u_lane[c].u_lane.claim_req;
    assign lane_claim_take[c] = dut.u_lane[c].u_lane.claim_req && dut.u_lane[c].u_lane.claim_accept;
    assign lane_claim_ok[c] = dut.u_lane[c].u_lane.claim_answer && dut.u_lane[c].u_lane.claim_ok;
    assign lane_claim_fail[c] = dut.u_lane[c].u_lane.claim_answer && dut.u_lane[c].u_lane.claim_fail;
    assign lane_context_load[c] = dut.u_lane[c].u_lane.context_load;
    assign lane_wr_req[c] = dut.u_lane[c].u_lane.wr_req;
    assign lane_last_req[c] = dut.u_lane[c].u_lane.wr_req && dut.u_lane[c].u_lane.head_last;
    assign lane_last_grant[c] = dut.u_lane[c].u_lane.grant_last;
    assign lane_abort_raise[c] = dut.u_lane[c].u_lane.abort_raise;
    assign lane_abort_marker[c] = dut.u_lane[c].u_lane.abort_marker && !dut.u_lane[c].u_lane.fifo_count[3];
    assign lane_end_req[c] = dut.u_lane[c].u_lane.end_req;
    assign lane_end_take[c] = dut.u_lane[c].u_lane.end_req && dut.u_lane[c].u_lane.end_accept;
    assign lane_end_abort[c] = dut.u_lane[c].u_lane.end_abort;
    assign lane_head[c] = dut.u_lane[c].u_lane.head;
    assign lane_lookup_owner[c] = dut.u_lane[c].u_lane.lookup_owner;
    assign lane_response_owner[c] = dut.u_lane[c].u_lane.response_owner;
    assign lane_claim_owner[c] = dut.u_lane[c].u_lane.claim_owner;
  end

  int seed;
  int cycles;
  int random_buffers;
  int spacing;
  int cycle = 0;
  int record_drops = 0;
  int drop_prints = 0;
  int fifo_drops = 0;
  int claim_fails = 0;
  int hold_max = 0;
  int hold_lane = -1;
  int hold_any_max = 0;
  int tail_max = 0;
  int records_max = 0;
  int fifo_max = 0;
  int born [N][R];
  int last_symbol [N][R];
  bit single [N][R];

  // stimulus mix, drawn once a seed
  int sob_percent;
  int eob_percent;
  int abort_percent;
  int send_percent;
  int gap_max;
  int aligned_percent;

  // chain mode: one lane sends one-symbol bursts every ten cycles (+spacing)
  // and the others start a burst every eleven, with rare gaps
  int chain;
  int victim;
  int chain_period;
  int jitter_percent;
  int single_percent;
  int phase;

  int next_allowed [N];
  bit open [N];
  int slot_count [N];

  // claim mode: the victim sends one-symbol bursts every ten cycles into its
  // two buffers; every other lane runs a small program of bursts whose first
  // or last symbol can wait for an event of the victim's loop
  int claim;
  int trace;
  int lane_symbols [N];   // symbols a burst, 0 for an idle lane
  int lane_abort [N];     // 1: no eob, the next burst's sob aborts the burst
  int lane_trigger [N];   // 0 free running, else a victim event (see event_name)
  int lane_step [N];      // 0 first symbol waits, 1 last symbol waits, 2 both
  int lane_delay [N];     // cycles after the event
  int lane_slot [N];      // 0 alternate buffers, 1 one buffer, 2 disabled entry, 3 the hog's buffer
  int lane_period [N];    // free running: cycles between symbols
  int lane_offset [N];    // first symbol
  int lane_index [N];     // next symbol within the burst
  int trigger_at [N];     // pending trigger, -1 for none
  bit [5:0] victim_event;
  int shared_delay;
  int shared_trigger;
  int trace_from = 0;
  int trace_to = 1 << 30;
  localparam int SCRIPT = 4096;
  int script_cycle [N][SCRIPT];
  bit script_sob [N][SCRIPT];
  bit script_eob [N][SCRIPT];
  int script_slot [N][SCRIPT];
  int script_count [N];
  int script_next [N];
  int script_illegal = 0;
  int hog;                // a lane that opens one burst on slot 62 and never ends it, or -1

  // timing mode: one lane alone, one burst or an open burst and its abort
  int timing;
  int gap;

  // victim accounting, one row a burst, reused modulo BURSTS
  localparam int BURSTS = 1 << 12;
  localparam int UNSET = -1;
  int burst_id [R];
  int burst_count = 0;
  int t_start [BURSTS];
  int t_lookup_req [BURSTS];
  int t_lookup_take [BURSTS];
  int t_entry [BURSTS];
  int t_claim_req [BURSTS];
  int t_claim_take [BURSTS];
  int t_claim_ok [BURSTS];
  int t_context [BURSTS];
  int t_wr_req [BURSTS];
  int t_last_req [BURSTS];
  int t_grant [BURSTS];
  int t_end_req [BURSTS];
  int t_end_take [BURSTS];
  int t_free [BURSTS];
  int t_aborted [BURSTS];
  int t_marker [BURSTS];
  int end_abort [BURSTS];
  int aborted_by [BURSTS];
  bit burst_single [BURSTS];

  // end events in the order the lane raises them (end_req, then the second slot)
  int end_queue [4];
  int end_head = 0;
  int end_tail = 0;

  int last_grant = -1;
  int victim_hold_max = 0;
  int victim_fails = 0;
  int victim_drops = 0;
  int loop_max = 0;
  int loop_over = 0;
  int loop_run = 0;
  int loop_run_max = 0;
  int claim_wait_max = 0;
  int end_wait_max = 0;
  int bank_wait_max = 0;
  longint loop_sum = 0;
  int excess_max = 0;
  longint excess_sum = 0;
  int excess_count = 0;
  int loop_count = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    if (!$value$plusargs("timing=%d", timing))
      timing = 0;
    if (!$value$plusargs("random_buffers=%d", random_buffers))
      random_buffers = !timing;
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = 10;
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
    if (!$value$plusargs("claim=%d", claim))
      claim = 0;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    void'($value$plusargs("from=%d", trace_from));
    void'($value$plusargs("to=%d", trace_to));
    victim = 0;
    void'($value$plusargs("victim=%d", victim));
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
    if (timing) begin
      phase = 10;
      gap = 10;
      void'($value$plusargs("phase=%d", phase));
      void'($value$plusargs("gap=%d", gap));
    end
    if (claim) begin
      // each carrier's two buffers, slot 63 of every carrier disabled, and
      // slot 62 of every carrier on the hog lane's first buffer
      victim = ($urandom % 2) ? N - 1 : $urandom % N;
      phase = $urandom % 10;
      hog = ($urandom % 3 == 0) ? $urandom % N : -1;
      void'($value$plusargs("victim=%d", victim));
      void'($value$plusargs("phase=%d", phase));
      void'($value$plusargs("hog=%d", hog));
      if (hog == victim)
        hog = -1;
      for (int e = 0; e < 512; e++)
        dut.u_plan.u_sram.u_macro.memory[e] = {(e % 64) != 63, 14'd0,
                                               4'(((e % 64) == 62 && hog >= 0) ? 2 * hog : 2 * (e / 64) + (e % 2)),
                                               3'($urandom % 7), 10'(1 + $urandom % 3)};
      shared_delay = $urandom % 13;
      shared_trigger = 1 + $urandom % 6;
      for (int c = 0; c < N; c++) begin
        lane_symbols[c] = ($urandom % 8 == 0) ? 0 : ($urandom % 2) ? 1 : 1 + $urandom % 16;
        lane_abort[c] = ($urandom % 4) == 0;
        lane_trigger[c] = ($urandom % 4 == 0) ? 0 : ($urandom % 2) ? shared_trigger : 1 + $urandom % 6;
        lane_step[c] = $urandom % 3;
        lane_delay[c] = ($urandom % 2) ? shared_delay : $urandom % 13;
        lane_slot[c] = ($urandom % 4 == 0) ? 1 : ($urandom % 8 == 0) ? 2 : (hog >= 0 && $urandom % 3 == 0) ? 3 : 0;
        lane_period[c] = 10 + (($urandom % 2) ? 0 : $urandom % 4);
        lane_offset[c] = $urandom % 20;
        lane_symbols[c] = lane_plusarg("symbols", c, lane_symbols[c]);
        lane_abort[c] = lane_plusarg("abort", c, lane_abort[c]);
        lane_trigger[c] = lane_plusarg("trigger", c, lane_trigger[c]);
        lane_step[c] = lane_plusarg("step", c, lane_step[c]);
        lane_delay[c] = lane_plusarg("delay", c, lane_delay[c]);
        lane_slot[c] = lane_plusarg("slot", c, lane_slot[c]);
        lane_period[c] = lane_plusarg("lperiod", c, lane_period[c]);
        lane_offset[c] = lane_plusarg("offset", c, lane_offset[c]);
        if (lane_period[c] < 10)
          lane_period[c] = 10;
        lane_index[c] = 0;
        trigger_at[c] = -1;
        next_allowed[c] = (c == victim) ? phase : lane_offset[c];
      end
      // script lines: cycle lane sob eob slot, in rising cycle order a lane
      if (claim == 2) begin
        string script;
        int fd;
        int sc, sl, ss, se, sslot;
        for (int c = 0; c < N; c++) begin
          script_count[c] = 0;
          script_next[c] = 0;
          next_allowed[c] = 0;
        end
        next_allowed[victim] = phase;
        if ($value$plusargs("script=%s", script)) begin
          fd = $fopen(script, "r");
          if (fd != 0) begin
            while ($fscanf(fd, "%d %d %d %d %d", sc, sl, ss, se, sslot) == 5) begin
              if (sl >= 0 && sl < N && sl != victim && script_count[sl] < SCRIPT) begin
                script_cycle[sl][script_count[sl]] = sc;
                script_sob[sl][script_count[sl]] = ss != 0;
                script_eob[sl][script_count[sl]] = se != 0;
                script_slot[sl][script_count[sl]] = sslot;
                script_count[sl]++;
              end
            end
            $fclose(fd);
          end
        end
      end
    end

    for (int r = 0; r < R; r++)
      burst_id[r] = UNSET;

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge clk);

    // at most one symbol in ten cycles a lane (+spacing)
    forever begin
      bit aligned;
      @(negedge clk);
      cycle++;
      ing_valid = '0;
      ing_sob = '0;
      ing_eob = '0;
      if (timing) begin
        dec_ready = 2'b11;
        if (cycle == phase || (timing == 2 && cycle == phase + gap)) begin
          ing_valid[victim] = 1'b1;
          ing_sob[victim] = 1'b1;
          ing_eob[victim] = timing == 1 || cycle != phase;
          ing_slot[6*victim +: 6] = 6'(cycle != phase);
          ing_scale[8*victim +: 8] = 8'($urandom);
          ing_llr[24*victim +: 24] = 24'($urandom);
        end
        if (cycle >= cycles) begin
          report();
          $finish;
        end
        continue;
      end
      if (claim) begin
        dec_ready = 2'b11;
        for (int c = 0; c < N; c++) begin
          bit go;
          bit first;
          bit final_symbol;
          if (c == victim) begin
            if (cycle >= next_allowed[c]) begin
              ing_valid[c] = 1'b1;
              ing_sob[c] = 1'b1;
              ing_eob[c] = 1'b1;
              ing_slot[6*c +: 6] = 6'(slot_count[c] % 2);
              slot_count[c]++;
              ing_scale[8*c +: 8] = 8'($urandom);
              ing_llr[24*c +: 24] = 24'($urandom);
              next_allowed[c] = cycle + 10;
            end
            continue;
          end
          // the hog's burst holds buffer 2 * hog, so claims on slot 62 fail
          if (c == hog) begin
            if (cycle == 1) begin
              ing_valid[c] = 1'b1;
              ing_sob[c] = 1'b1;
              ing_slot[6*c +: 6] = 6'd62;
            end
            continue;
          end
          // +claim=2: the other lanes play the symbols of +script instead
          if (claim == 2) begin
            while (script_next[c] < script_count[c] && script_cycle[c][script_next[c]] < cycle)
              script_next[c]++;
            if (script_next[c] < script_count[c] && script_cycle[c][script_next[c]] == cycle) begin
              int k;
              k = script_next[c];
              if (cycle >= next_allowed[c]) begin
                ing_valid[c] = 1'b1;
                ing_sob[c] = script_sob[c][k];
                ing_eob[c] = script_eob[c][k];
                ing_slot[6*c +: 6] = 6'(script_slot[c][k]);
                ing_scale[8*c +: 8] = 8'($urandom);
                ing_llr[24*c +: 24] = 24'($urandom);
                next_allowed[c] = cycle + 10;
              end else begin
                script_illegal++;
              end
              script_next[c]++;
            end
            continue;
          end
          if (lane_symbols[c] == 0)
            continue;
          first = lane_index[c] == 0;
          final_symbol = lane_index[c] == lane_symbols[c] - 1;
          go = cycle >= next_allowed[c];
          if (lane_trigger[c] != 0 && ((first && lane_step[c] != 1) || (final_symbol && lane_step[c] != 0)))
            go = go && trigger_at[c] >= 0 && cycle >= trigger_at[c];
          if (go) begin
            ing_valid[c] = 1'b1;
            ing_sob[c] = first;
            ing_eob[c] = final_symbol && !lane_abort[c];
            if (first) begin
              ing_slot[6*c +: 6] = (lane_slot[c] == 3 && hog >= 0) ? 6'd62 : (lane_slot[c] == 2) ? 6'd63
                                   : (lane_slot[c] == 1) ? 6'd0 : 6'(slot_count[c] % 2);
              slot_count[c]++;
              ing_scale[8*c +: 8] = 8'($urandom);
            end
            ing_llr[24*c +: 24] = 24'($urandom);
            lane_index[c] = final_symbol ? 0 : lane_index[c] + 1;
            trigger_at[c] = -1;
            next_allowed[c] = cycle + lane_period[c];
          end
        end
        if (cycle >= cycles) begin
          report();
          if (claim == 2)
            $display("RECORD_SCRIPT illegal=%0d", script_illegal);
          $display("RECORD_CLAIM seed=%0d victim=%0d phase=%0d hog=%0d victim_drops=%0d victim_hold_max=%0d victim_fails=%0d wait_max=%0d wait_mean=%0.2f gated_loops=%0d loop_max=%0d loop_mean=%0.2f loops_over_10=%0d over_run_max=%0d claim_wait_max=%0d end_wait_max=%0d bank_wait_max=%0d",
                   seed, victim, phase, hog, victim_drops, victim_hold_max, victim_fails, excess_max,
                   excess_count ? real'(excess_sum) / excess_count : 0.0, loop_count, loop_max,
                   loop_count ? real'(loop_sum) / loop_count : 0.0, loop_over, loop_run_max, claim_wait_max,
                   end_wait_max, bank_wait_max);
          for (int c = 0; c < N; c++)
            if (c != victim && c != hog)
              $display("RECORD_LANE seed=%0d lane=%0d +symbols%0d=%0d +abort%0d=%0d +trigger%0d=%0d +step%0d=%0d +delay%0d=%0d +slot%0d=%0d +lperiod%0d=%0d +offset%0d=%0d",
                       seed, c, c, lane_symbols[c], c, lane_abort[c], c, lane_trigger[c], c, lane_step[c], c,
                       lane_delay[c], c, lane_slot[c], c, lane_period[c], c, lane_offset[c]);
          $finish;
        end
        continue;
      end
      dec_ready = ($urandom % 100 < 90) ? 2'b11 : 2'($urandom);
      aligned = ($urandom % 100) < aligned_percent;
      for (int c = 0; c < N; c++) begin
        bit go;
        go = cycle >= next_allowed[c] && (aligned ? cycle % spacing == 0 : ($urandom % 100) < send_percent);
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
          next_allowed[c] = cycle + ((c == victim) ? spacing : chain_period)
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
          next_allowed[c] = cycle + spacing + (($urandom % 100 < 70) ? 0 : $urandom % (gap_max + 1));
        end
      end
      if (cycle >= cycles) begin
        report();
        if (chain)
          $display("RECORD_CHAIN seed=%0d victim=%0d period=%0d jitter=%0d phase=%0d", seed, victim, chain_period, jitter_percent,
                   phase);
        $finish;
      end
    end
  end

  // A plusarg named at run time is read into a local first, because a missing
  // one cleared the lane's variable at six and seven carriers.
  function automatic int lane_plusarg(string name, int c, int fallback);
    int value;
    if ($value$plusargs($sformatf("%s%0d=%%d", name, c), value))
      return value;
    return fallback;
  endfunction

  task automatic report();
    $display("RECORD_SEARCH seed=%0d records=%0d carriers=%0d drops=%0d hold_max=%0d lane=%0d hold_any_max=%0d tail_max=%0d records_max=%0d fifo_max=%0d fifo_drops=%0d claim_fails=%0d",
             seed, R, N, record_drops, hold_max, hold_lane, hold_any_max, tail_max, records_max, fifo_max, fifo_drops,
             claim_fails);
  endtask

  function automatic string offset(int t, int from);
    return (t == UNSET) ? "-" : $sformatf("+%0d", t - from);
  endfunction

  function automatic int first(int t, int now);
    return (t == UNSET) ? now : t;
  endfunction

  // One line a victim burst, in cycles after its ing_sob at the port. The
  // input register delays a start by one cycle, so free is one cycle before
  // the record's keep bit falls.
  task automatic trace_burst(int b);
    int k;
    int sob;
    k = b % BURSTS;
    sob = t_start[k] - 1;
    $display("RECORD_TRACE burst=%0d sob=%0d single=%0d lookup_req=%s lookup_take=%s entry=%s claim_req=%s claim_take=%s claim_ok=%s context_load=%s wr_req=%s last_req=%s last_grant=%s end_req=%s end_abort=%0d end_take=%s free=%s",
             b, sob, burst_single[k], offset(t_lookup_req[k], sob), offset(t_lookup_take[k], sob),
             offset(t_entry[k], sob), offset(t_claim_req[k], sob), offset(t_claim_take[k], sob),
             offset(t_claim_ok[k], sob), offset(t_context[k], sob), offset(t_wr_req[k], sob),
             offset(t_last_req[k], sob), offset(t_grant[k], sob), offset(t_end_req[k], sob), end_abort[k],
             offset(t_end_take[k], sob), offset(t_free[k] - (t_free[k] != UNSET), sob));
    if (t_aborted[k] != UNSET) begin
      sob = t_start[aborted_by[k] % BURSTS] - 1;
      $display("RECORD_ABORT burst=%0d by=%0d sob=%0d record_aborted=%s marker=%s marker_req=%s marker_grant=%s end_req=%s end_abort=%0d end_take=%s free=%s",
               b, aborted_by[k], sob, offset(t_aborted[k], sob), offset(t_marker[k], sob),
               offset(t_last_req[k], sob), offset(t_grant[k], sob), offset(t_end_req[k], sob), end_abort[k],
               offset(t_end_take[k], sob), offset(t_free[k] - (t_free[k] != UNSET), sob));
    end
  endtask

  // claim mode: the victim's other lanes wait for these
  function automatic string event_name(int e);
    case (e)
      1: return "claim_raise";
      2: return "claim_take";
      3: return "context_load";
      4: return "last_request";
      5: return "last_grant";
      6: return "end_take";
      default: return "none";
    endcase
  endfunction

  // Alone, a one-symbol burst's grant comes ENTRY_TO_GRANT cycles after its
  // entry, and a burst's last grant comes GRANT_TO_GRANT cycles after the
  // previous one's at the earliest.
  localparam int ENTRY_TO_GRANT = 5;
  localparam int GRANT_TO_GRANT = 3;

  // the victim's bursts, event by event
  always @(posedge clk) begin
    if (rst_n) begin
      int v;
      int b;
      int k;
      v = victim;
      if (trace >= 2 && cycle >= trace_from && cycle <= trace_to)
        $display("CLAIM_CYCLE %0d sob=%b lookup=%b/%b claim=%b/%b ok=%b fail=%b wr=%b/%b last=%b end=%b/%b abort=%b",
                 cycle, lane_start, dut.lookup_req, dut.lookup_ack, dut.claim_req, dut.claim_accept, dut.claim_ok,
                 dut.claim_fail, dut.wr_req, dut.wr_grant, lane_last_req, dut.end_req, dut.end_accept, dut.end_abort);
      if (claim) begin
        victim_event = {lane_end_take[v], lane_last_grant[v], lane_last_req[v], lane_context_load[v],
                        lane_claim_take[v], lane_claim_issue[v]};
        for (int c = 0; c < N; c++)
          // an event counts only if the lane may send when it falls due
          if (c != v && lane_trigger[c] != 0 && victim_event[lane_trigger[c] - 1] && trigger_at[c] < 0
              && cycle + ((lane_delay[c] > 1) ? lane_delay[c] : 1) >= next_allowed[c])
            trigger_at[c] = cycle + lane_delay[c];
      end
      if (lane_start[v] && !lane_room[v])
        victim_drops++;

      // lookup and entry
      b = burst_id[lane_lookup_owner[v]];
      if (lane_lookup_req[v] && b != UNSET)
        t_lookup_req[b % BURSTS] = first(t_lookup_req[b % BURSTS], cycle);
      if (lane_lookup_take[v] && b != UNSET)
        t_lookup_take[b % BURSTS] = first(t_lookup_take[b % BURSTS], cycle);
      b = burst_id[lane_response_owner[v]];
      if (lane_deliver[v] && b != UNSET)
        t_entry[b % BURSTS] = first(t_entry[b % BURSTS], cycle);

      // claim
      b = burst_id[lane_claim_owner[v]];
      if (b != UNSET) begin
        k = b % BURSTS;
        if (lane_claim_req[v])
          t_claim_req[k] = first(t_claim_req[k], cycle);
        if (lane_claim_take[v]) begin
          t_claim_take[k] = cycle;
          if (cycle - t_claim_req[k] > claim_wait_max)
            claim_wait_max = cycle - t_claim_req[k];
        end
        if (lane_claim_ok[v])
          t_claim_ok[k] = cycle;
        if (lane_context_load[v])
          t_context[k] = cycle;
      end
      if (lane_claim_fail[v])
        victim_fails++;

      // writes of the head
      b = burst_id[lane_head[v]];
      if (b != UNSET) begin
        k = b % BURSTS;
        if (lane_wr_req[v])
          t_wr_req[k] = first(t_wr_req[k], cycle);
        if (lane_last_req[v])
          t_last_req[k] = first(t_last_req[k], cycle);
        if (lane_last_grant[v]) begin
          t_grant[k] = cycle;
          if (cycle - t_last_req[k] > bank_wait_max)
            bank_wait_max = cycle - t_last_req[k];
          // Only one-symbol bursts are timed against the uncontended loop. A
          // loop counts when the previous grant, not the entry, gated the burst.
          if (burst_single[k] && t_entry[k] != UNSET) begin
            int ready;
            ready = t_entry[k] + ENTRY_TO_GRANT;
            if (last_grant >= 0 && last_grant + GRANT_TO_GRANT > ready)
              ready = last_grant + GRANT_TO_GRANT;
            if (cycle - ready > excess_max)
              excess_max = cycle - ready;
            excess_sum += cycle - ready;
            excess_count++;
            if (last_grant >= 0 && last_grant + GRANT_TO_GRANT >= t_entry[k] + ENTRY_TO_GRANT) begin
              int loop;
              loop = cycle - last_grant;
              loop_sum += loop;
              loop_count++;
              if (loop > loop_max)
                loop_max = loop;
              if (loop > 10) begin
                loop_over++;
                loop_run++;
                if (loop_run > loop_run_max)
                  loop_run_max = loop_run;
              end else begin
                loop_run = 0;
              end
            end else begin
              loop_run = 0;
            end
          end
          last_grant = cycle;
        end
      end

      // abort of the open burst
      for (int r = 0; r < R; r++)
        if (record_aborted[R*v + r] && burst_id[r] != UNSET)
          t_aborted[burst_id[r] % BURSTS] = first(t_aborted[burst_id[r] % BURSTS], cycle);
      b = burst_id[lane_frame[v]];
      if (lane_abort_marker[v] && b != UNSET) begin
        t_marker[b % BURSTS] = cycle;
        aborted_by[b % BURSTS] = lane_room[v] ? burst_count : UNSET;
      end

      // end events, first the one on end_req
      if (end_head != end_tail) begin
        b = end_queue[end_head % 4];
        if (lane_end_req[v] && b != UNSET)
          t_end_req[b % BURSTS] = first(t_end_req[b % BURSTS], cycle);
        if (lane_end_take[v]) begin
          end_head++;
          if (b != UNSET) begin
            k = b % BURSTS;
            t_end_take[k] = cycle;
            end_abort[k] = lane_end_abort[v];
            if (cycle - t_grant[k] - 1 > end_wait_max)
              end_wait_max = cycle - t_grant[k] - 1;
            if (trace && t_free[k] != UNSET)
              trace_burst(b);
          end
        end
      end
      if (lane_last_grant[v])
        end_queue[end_tail++ % 4] = burst_id[lane_head[v]];
      else if (lane_abort_raise[v])
        end_queue[end_tail++ % 4] = UNSET;

      // records freed, then taken
      for (int r = 0; r < R; r++) begin
        if (record_valid[R*v + r] && !record_keep[R*v + r] && burst_id[r] != UNSET) begin
          b = burst_id[r];
          k = b % BURSTS;
          t_free[k] = cycle;
          if (burst_single[k] && cycle - t_start[k] > victim_hold_max)
            victim_hold_max = cycle - t_start[k];
          if (trace && (t_grant[k] == UNSET || t_end_take[k] != UNSET))
            trace_burst(b);
          burst_id[r] = UNSET;
        end
      end
      if (lane_start[v] && lane_room[v]) begin
        b = burst_count++;
        k = b % BURSTS;
        burst_id[lane_allocate[v]] = b;
        burst_single[k] = lane_single[v];
        t_start[k] = cycle;
        t_lookup_req[k] = UNSET;
        t_lookup_take[k] = UNSET;
        t_entry[k] = UNSET;
        t_claim_req[k] = UNSET;
        t_claim_take[k] = UNSET;
        t_claim_ok[k] = UNSET;
        t_context[k] = UNSET;
        t_wr_req[k] = UNSET;
        t_last_req[k] = UNSET;
        t_grant[k] = UNSET;
        t_end_req[k] = UNSET;
        t_end_take[k] = UNSET;
        t_free[k] = UNSET;
        t_aborted[k] = UNSET;
        t_marker[k] = UNSET;
        end_abort[k] = 0;
        aborted_by[k] = UNSET;
      end
    end
  end

  // every lane's records, fifo and claims
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < N; c++) begin
        if (dut.claim_fail[c])
          claim_fails++;
        if (lane_fifo_drop[c])
          fifo_drops++;
        if (int'(lane_fifo_count[c]) > fifo_max)
          fifo_max = int'(lane_fifo_count[c]);
        if ($countones(record_valid[R*c +: R]) > records_max)
          records_max = $countones(record_valid[R*c +: R]);
        if (lane_start[c] && !lane_room[c]) begin
          record_drops++;
          if (drop_prints < 20) begin
            drop_prints++;
            $display("RECORD DROP lane %0d cycle %0d", c, cycle);
          end
        end

        // a record is free again in the cycle its keep bit falls
        for (int r = 0; r < R; r++) begin
          if (record_valid[R*c + r] && !record_keep[R*c + r]) begin
            if (single[c][r] && cycle - born[c][r] > hold_max) begin
              hold_max = cycle - born[c][r];
              hold_lane = c;
            end
            if (cycle - born[c][r] > hold_any_max)
              hold_any_max = cycle - born[c][r];
            if (cycle - last_symbol[c][r] > tail_max)
              tail_max = cycle - last_symbol[c][r];
          end
        end

        if (lane_symbol[c] || lane_abort_start[c])
          last_symbol[c][lane_frame[c]] = cycle;
        if (lane_start[c] && lane_room[c]) begin
          born[c][lane_allocate[c]] = cycle;
          last_symbol[c][lane_allocate[c]] = cycle;
          single[c][lane_allocate[c]] = lane_single[c];
        end
      end
    end
  end

endmodule
