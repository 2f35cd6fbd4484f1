module plan_table #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [NUM_CARRIERS-1:0]   lookup_req,
  input  logic [6*NUM_CARRIERS-1:0] lookup_slot,
  output logic [NUM_CARRIERS-1:0]   lookup_ack,
  output logic [NUM_CARRIERS-1:0]   lookup_valid,
  output logic [31:0]               lookup_entry,
  output logic [NUM_CARRIERS-1:0]   figures_valid,
  output logic [11:0]               figures_half,
  output logic [9:0]                figures_words,
  input  logic                      plan_access_req,
  input  logic                      plan_access_write,
  input  logic [8:0]                plan_access_index,
  input  logic [31:0]               plan_access_wdata,
  output logic                      plan_access_done,
  output logic [31:0]               plan_access_rdata
);

  localparam int N = NUM_CARRIERS;

  logic [N-1:0]  guard_hit;
  logic [N-1:0]  request;
  logic [N-1:0]  seen;
  logic [N-1:0]  pick;
  logic [N-1:0][N-1:0] ahead_of;
  logic          picked;
  logic [8:0]    pick_index;

  logic          port0_enable;
  logic          port0_write;
  logic [8:0]    port0_addr;
  logic [31:0]   port0_wdata;
  logic [31:0]   port0_rdata;
  logic          port1_enable;
  logic [8:0]    port1_addr;
  logic [31:0]   port1_rdata;

  logic [N-1:0]  lane_latched;
  logic [N-1:0]  lane_reading;
  logic          access_reading;
  logic          lookup_clk;
  logic          access_clk;

  // hold a lookup for one cycle when an APB write of its entry latches at the same edge
  always_comb begin
    for (int c = 0; c < N; c++) begin
      guard_hit[c] = plan_access_req && plan_access_write
                     && (plan_access_index == {3'(c), lookup_slot[6*c +: 6]});
    end
  end

  assign request = lookup_req & ~guard_hit;

  // oldest first and lower carrier first within a cycle
  for (genvar i = 0; i < N; i++) begin : g_first
    assign ahead_of[i][i] = 1'b0;
    for (genvar j = i + 1; j < N; j++) begin : g_pair
      logic first;

      always_comb begin
        if (seen[i] && seen[j]) begin
          ahead_of[i][j] = first;
        end else if (seen[j]) begin
          ahead_of[i][j] = 1'b0;
        end else begin
          ahead_of[i][j] = 1'b1;
        end
      end

      assign ahead_of[j][i] = !ahead_of[i][j];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else begin
          first <= ahead_of[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic ahead;
      ahead = 1'b0;
      for (int j = 0; j < N; j++) begin
        ahead = ahead || (request[j] && ahead_of[j][i]);
      end
      pick[i] = request[i] && !ahead;
    end
  end

  assign picked = request != '0;
  assign lookup_ack = pick;

  always_comb begin
    pick_index = '0;
    for (int c = 0; c < N; c++) begin
      pick_index = pick_index | ({9{pick[c]}} & {3'(c), lookup_slot[6*c +: 6]});
    end
  end

  // A lookup held by the guard counts as seen, so it keeps its age.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= lookup_req & ~pick;
    end
  end

  // macro pin registers
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port0_enable <= 1'b0;
      port1_enable <= 1'b0;
    end else begin
      port0_enable <= plan_access_req;
      port1_enable <= picked;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (plan_access_req) begin
      port0_write <= plan_access_write;
      port0_addr <= plan_access_index;
      port0_wdata <= plan_access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      port1_addr <= pick_index;
    end
  end

  sram_1rw1r_512x32 u_sram (
    .clk          (clk),
    .port0_enable (port0_enable),
    .port0_write  (port0_write),
    .port0_addr   (port0_addr),
    .port0_wdata  (port0_wdata),
    .port0_rdata  (port0_rdata),
    .port1_enable (port1_enable),
    .port1_addr   (port1_addr),
    .port1_rdata  (port1_rdata)
  );

  // lookup return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_latched <= '0;
      lane_reading <= '0;
      lookup_valid <= '0;
    end else begin
      lane_latched <= pick;
      lane_reading <= lane_latched;
      lookup_valid <= lane_reading;
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lane_reading != '0),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_entry <= port1_rdata;
  end

  // length figures of the returned entry, one entry a cycle
  logic [N-1:0]  product_lane;
  logic [N-1:0]  quotient_lane;
  logic [9:0]    product_couples;
  logic [2:0]    product_rate;
  logic [19:0]   times_683;
  logic [20:0]   times_1639;
  logic [9:0]    quotient_couples;
  logic [2:0]    quotient_rate;
  logic [9:0]    quotient;
  logic [9:0]    quotient_next;
  logic [8:0]    third;
  logic [7:0]    fifth;
  logic [7:0]    sixth;
  logic [11:0]   half_next;
  logic          figures_clk;

  // ceil(C/3), ceil(C/5), ceil(C/6) by multiply and shift, exact for C below 1024
  assign third = 9'((times_683 + 20'd1366) >> 11);
  assign sixth = 8'((times_683 + 20'd3415) >> 12);
  assign fifth = 8'((times_1639 + 21'd6556) >> 13);

  always_comb begin
    case (product_rate)
      3'd1, 3'd3: quotient_next = 10'((11'(product_couples) + 11'd1) >> 1);
      3'd4: quotient_next = 10'(third);
      3'd5: quotient_next = 10'((11'(product_couples) + 11'd3) >> 2);
      3'd6: quotient_next = 10'(fifth);
      3'd7: quotient_next = 10'(sixth);
      default: quotient_next = '0;
    endcase
  end

  always_comb begin
    case (quotient_rate)
      3'd0: half_next = 12'(quotient_couples) * 12'd3;
      3'd1: half_next = {1'b0, quotient_couples, 1'b0} + 12'(quotient);
      3'd2: half_next = {1'b0, quotient_couples, 1'b0};
      default: half_next = 12'(quotient_couples) + 12'(quotient);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_lane <= '0;
      quotient_lane <= '0;
      figures_valid <= '0;
    end else begin
      product_lane <= lookup_valid;
      quotient_lane <= product_lane;
      figures_valid <= quotient_lane;
    end
  end

  clock_gate u_figures_gate (
    .clk         (clk),
    .enable      ((lookup_valid | product_lane | quotient_lane) != '0),
    .test_enable (scan_en),
    .gated_clk   (figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    product_couples <= lookup_entry[9:0];
    product_rate <= lookup_entry[12:10];
    times_683 <= 20'(lookup_entry[9:0]) * 20'd683;
    times_1639 <= 21'(lookup_entry[9:0]) * 21'd1639;
    quotient_couples <= product_couples;
    quotient_rate <= product_rate;
    quotient <= quotient_next;
    figures_half <= half_next;
    figures_words <= 10'((13'(half_next) + 13'd3) >> 2);
  end

  // APB access return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_reading <= 1'b0;
      plan_access_done <= 1'b0;
    end else begin
      access_reading <= port0_enable && !port0_write;
      plan_access_done <= (port0_enable && port0_write) || access_reading;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_reading),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    plan_access_rdata <= port0_rdata;
  end

endmodule
