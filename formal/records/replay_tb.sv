// Replays the port input of a records_check trace (trace2vec.py) on the
// real block, with the SRAM model, the sky130 cell models, real decoders
// (dec_ready high) and no APB traffic, and prints every lane's record count
// a cycle, so that the count can be compared with the trace's. It reaches
// inside the design, so it is a probe and not part of the testbench. At
// the end it prints each lane's largest record count, the longest time
// from an ing_sob that aborts a claimed burst to the retirement of the
// aborted record, the longest time from a record's start to its
// retirement, and the longest from a burst's ing_eob (a one-symbol burst's
// start) to its retirement (+quiet leaves out the lines a cycle).
//
// Vector file (+vec=FILE), one item a line:
//   P ADDR VALUE                 plan entry ADDR (decimal) = VALUE (hex)
//   S STEP VALID SOB EOB SLOTS   ing_valid, ing_sob, ing_eob (hex) of step
//                                STEP, then N slots (decimal), lane 0 first
// Step 0 is the one cycle of rst_n low, as in records_check.sv.
module replay_tb;
  localparam int N = `CARRIERS;
  localparam int STEPS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic [N-1:0] ing_valid = '0;
  logic [N-1:0] ing_sob = '0;
  logic [N-1:0] ing_eob = '0;
  logic [6*N-1:0] ing_slot = '0;
  logic [8*N-1:0] ing_scale = '0;
  logic [24*N-1:0] ing_llr = '0;
  logic [1:0] dec_valid;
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
    .dec_valid(dec_valid), .dec_ready(2'b11), .dec_sob(dec_sob), .dec_eob(dec_eob),
    .dec_llr(dec_llr), .dec_desc(dec_desc), .apb_pclk(apb_pclk), .apb_presetn(rst_n),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

  always #6.51 clk = ~clk;
  always #20 apb_pclk = ~apb_pclk;

  logic [1:0] count [N];
  logic [N-1:0] overrun;

  // per lane: the largest record count, and the longest time from an
  // ing_sob that aborts a claimed burst (abort marker pushed) to the
  // retirement of the aborted record
  int count_max [N];
  int abort_hold_max [N];
  int abort_since [N];
  int hold_max [N];
  int close_hold_max [N];
  int born [N][3];
  int closed [N][3];
  int now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end
  logic quiet = 1'b0;

  for (genvar c = 0; c < N; c++) begin : g_lane
    assign count[c] = dut.u_lane[c].u_lane.record_count;
    assign overrun[c] = dut.u_lane[c].u_lane.start && !dut.u_lane[c].u_lane.room;

    initial begin
      hold_max[c] = 0;
      close_hold_max[c] = 0;
      for (int r = 0; r < 3; r++) begin
        closed[c][r] = -1;
      end
      count_max[c] = 0;
      abort_hold_max[c] = 0;
      abort_since[c] = -1;
    end

    always @(posedge clk) begin
      if (rst_n) begin
        if (int'(count[c]) > count_max[c]) begin
          count_max[c] = int'(count[c]);
        end
        if (abort_since[c] >= 0) begin
          abort_since[c]++;
        end
        if (dut.u_lane[c].u_lane.abort_marker) begin
          abort_since[c] = 0;
        end
        if (dut.u_lane[c].u_lane.accept && !dut.u_lane[c].u_lane.in_sob && dut.u_lane[c].u_lane.in_eob) begin
          closed[c][dut.u_lane[c].u_lane.frame_index] = now;
        end
        if (dut.u_lane[c].u_lane.start && dut.u_lane[c].u_lane.room) begin
          born[c][dut.u_lane[c].u_lane.allocate_index] = now;
          closed[c][dut.u_lane[c].u_lane.allocate_index] = dut.u_lane[c].u_lane.in_eob ? now : -1;
        end
        if (dut.u_lane[c].u_lane.retire && closed[c][dut.u_lane[c].u_lane.head] >= 0
            && now - closed[c][dut.u_lane[c].u_lane.head] > close_hold_max[c]) begin
          close_hold_max[c] = now - closed[c][dut.u_lane[c].u_lane.head];
        end
        if (dut.u_lane[c].u_lane.retire && now - born[c][dut.u_lane[c].u_lane.head] > hold_max[c]) begin
          hold_max[c] = now - born[c][dut.u_lane[c].u_lane.head];
        end
        if (dut.u_lane[c].u_lane.retire && abort_since[c] >= 0) begin
          if (abort_since[c] > abort_hold_max[c]) begin
            abort_hold_max[c] = abort_since[c];
          end
          abort_since[c] = -1;
        end
      end
    end
  end

  logic [N-1:0] valid_at [STEPS];
  logic [N-1:0] sob_at [STEPS];
  logic [N-1:0] eob_at [STEPS];
  logic [6*N-1:0] slot_at [STEPS];
  int steps = 0;

  initial begin
    string vec;
    int fd;
    int code;
    string kind;
    for (int s = 0; s < STEPS; s++) begin
      valid_at[s] = '0;
      sob_at[s] = '0;
      eob_at[s] = '0;
      slot_at[s] = '0;
    end
    for (int e = 0; e < 512; e++) begin
      dut.u_plan.u_sram.u_macro.memory[e] = 32'd0;
    end
    quiet = $test$plusargs("quiet");
    if (!$value$plusargs("vec=%s", vec)) begin
      $fatal(1, "replay_tb: +vec=FILE missing");
    end
    fd = $fopen(vec, "r");
    if (fd == 0) begin
      $fatal(1, "replay_tb: cannot open %s", vec);
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) begin
        break;
      end
      if (kind == "P") begin
        int addr;
        logic [31:0] value;
        code = $fscanf(fd, "%d %h", addr, value);
        dut.u_plan.u_sram.u_macro.memory[addr] = value;
      end else if (kind == "S") begin
        int s;
        logic [N-1:0] v;
        logic [N-1:0] so;
        logic [N-1:0] eo;
        code = $fscanf(fd, "%d %h %h %h", s, v, so, eo);
        valid_at[s] = v;
        sob_at[s] = so;
        eob_at[s] = eo;
        for (int c = 0; c < N; c++) begin
          int slot;
          code = $fscanf(fd, "%d", slot);
          slot_at[s][6*c +: 6] = 6'(slot);
        end
        if (s + 1 > steps) begin
          steps = s + 1;
        end
      end
    end
    $fclose(fd);

    // a long reset, then step 0 is the last cycle with rst_n low
    repeat (10) @(posedge clk);
    for (int s = 0; s < steps + 4; s++) begin
      @(negedge clk);
      if (!quiet) begin
        $write("RC %0d", s);
        for (int c = 0; c < N; c++) begin
          $write(" %0d", count[c]);
        end
        $write(" overrun %b\n", overrun);
      end
      rst_n = s != 0;
      if (s < steps) begin
        ing_valid = valid_at[s];
        ing_sob = sob_at[s];
        ing_eob = eob_at[s];
        ing_slot = slot_at[s];
      end else begin
        ing_valid = '0;
      end
    end
    for (int c = 0; c < N; c++) begin
      $display("SUMMARY lane %0d count_max %0d abort_hold_max %0d hold_max %0d close_hold_max %0d", c, count_max[c],
               abort_hold_max[c], hold_max[c], close_hold_max[c]);
    end
    $finish;
  end

endmodule
