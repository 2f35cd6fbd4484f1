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
//      address and data are free.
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

  // one property a lane, for engines that solve each output alone
`ifdef LANE_PROPERTIES
  for (genvar c = 0; c < N; c++) begin : g_lane_property
    always_comb begin
      if (active) begin
        lane_not_three: assert (!three[c]);
      end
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
