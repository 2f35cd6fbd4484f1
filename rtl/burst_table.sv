module burst_table #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [NUM_CARRIERS-1:0]      claim_req,
  input  logic [4*NUM_CARRIERS-1:0]    claim_buffer,
  input  logic [19*NUM_CARRIERS-1:0]   claim_fields,
  output logic [NUM_CARRIERS-1:0]      claim_accept,
  output logic [NUM_CARRIERS-1:0]      claim_ok,
  output logic [NUM_CARRIERS-1:0]      claim_fail,
  input  logic [NUM_CARRIERS-1:0]      end_req,
  input  logic [4*NUM_CARRIERS-1:0]    end_buffer,
  input  logic [22*NUM_CARRIERS-1:0]   end_fields,
  output logic [NUM_CARRIERS-1:0]      end_accept,
  input  logic [NUM_CARRIERS-1:0]      abort_req,
  input  logic [4*NUM_CARRIERS-1:0]    abort_buffer,
  output logic [NUM_CARRIERS-1:0]      abort_accept,
  output logic                         complete_valid,
  output logic [3:0]                   complete_buffer,
  input  logic                         pick_valid,
  input  logic [3:0]                   pick_buffer,
  output logic [63:0]                  launch_desc,
  input  logic [1:0]                   release_valid,
  input  logic [7:0]                   release_buffer,
  output logic [31:0]                  buffer_state,
  output logic [255:0]                 age_older
);

  localparam int N = NUM_CARRIERS;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  logic [31:0]   state;

  // claim path, oldest first and lower carrier first within a cycle
  logic [N-1:0]  claim_seen;
  logic [N-1:0]  claim_pick;
  logic [N-1:0][N-1:0] claim_ahead;
  logic          claim_valid;
  logic [N-1:0]  claim_lane;
  logic [3:0]    claim_target;
  logic [21:0]   claim_data;
  logic [3:0]    claim_target_next;
  logic [21:0]   claim_data_next;
  logic          claim_free;
  logic          claim_win;

  // claim_ahead[i][j]: lane i goes ahead of lane j
  for (genvar i = 0; i < N; i++) begin : g_claim_first
    assign claim_ahead[i][i] = 1'b0;
    for (genvar j = i + 1; j < N; j++) begin : g_pair
      logic first;

      always_comb begin
        if (claim_seen[i] && claim_seen[j]) begin
          claim_ahead[i][j] = first;
        end else if (claim_seen[j]) begin
          claim_ahead[i][j] = 1'b0;
        end else begin
          claim_ahead[i][j] = 1'b1;
        end
      end

      assign claim_ahead[j][i] = !claim_ahead[i][j];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else begin
          first <= claim_ahead[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic ahead;
      ahead = 1'b0;
      for (int j = 0; j < N; j++) begin
        ahead = ahead || (claim_req[j] && claim_ahead[j][i]);
      end
      claim_pick[i] = claim_req[i] && !ahead;
    end
  end

  assign claim_accept = claim_pick;

  always_comb begin
    claim_target_next = '0;
    claim_data_next = '0;
    for (int c = 0; c < N; c++) begin
      claim_target_next = claim_target_next | ({4{claim_pick[c]}} & claim_buffer[4*c +: 4]);
      claim_data_next = claim_data_next | ({22{claim_pick[c]}} & {3'(c), claim_fields[19*c +: 19]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_seen <= '0;
      claim_valid <= 1'b0;
      claim_lane <= '0;
    end else begin
      // A withdrawn claim stays low for a cycle before the lane raises the next, so no age outlives it.
      claim_seen <= claim_req & ~claim_pick;
      claim_valid <= claim_req != '0;
      claim_lane <= claim_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_req != '0) begin
      claim_target <= claim_target_next;
      claim_data <= claim_data_next;
    end
  end

  // a claim is judged by the state of the cycle after it was taken
  assign claim_free = state[2*claim_target +: 2] == FREE;
  assign claim_win = claim_valid && claim_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_ok <= '0;
      claim_fail <= '0;
    end else begin
      claim_ok <= claim_lane & {N{claim_win}};
      claim_fail <= claim_lane & {N{claim_valid && !claim_free}};
    end
  end

  // completion path, oldest first and lower carrier first within a cycle
  logic [N-1:0]  complete_req;
  logic [N-1:0]  complete_seen;
  logic [N-1:0]  complete_pick;
  logic          complete_any;
  logic [N-1:0][N-1:0] ahead_of;
  logic [21:0]   complete_fields;
  logic [3:0]    complete_target_next;
  logic [21:0]   complete_data_next;

  assign complete_req = end_req;

  // ahead_of[i][j]: lane i goes ahead of lane j
  for (genvar i = 0; i < N; i++) begin : g_first
    assign ahead_of[i][i] = 1'b0;
    for (genvar j = i + 1; j < N; j++) begin : g_pair
      logic first;

      always_comb begin
        if (complete_seen[i] && complete_seen[j]) begin
          ahead_of[i][j] = first;
        end else if (complete_seen[j]) begin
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
        ahead = ahead || (complete_req[j] && ahead_of[j][i]);
      end
      complete_pick[i] = complete_req[i] && !ahead;
    end
  end

  assign complete_any = complete_req != '0;

  always_comb begin
    complete_target_next = '0;
    complete_data_next = '0;
    for (int c = 0; c < N; c++) begin
      complete_target_next = complete_target_next | ({4{complete_pick[c]}} & end_buffer[4*c +: 4]);
      complete_data_next = complete_data_next | ({22{complete_pick[c]}} & end_fields[22*c +: 22]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_seen <= '0;
      complete_valid <= 1'b0;
    end else begin
      complete_seen <= complete_req & ~complete_pick;
      complete_valid <= complete_any;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_any) begin
      complete_buffer <= complete_target_next;
      complete_fields <= complete_data_next;
    end
  end

  // abort path, oldest first and lower carrier first within a cycle
  logic [N-1:0]  abort_seen;
  logic [N-1:0]  abort_pick;
  logic [N-1:0][N-1:0] abort_ahead;
  logic          abort_valid;
  logic [3:0]    abort_target;
  logic [3:0]    abort_target_next;

  // abort_ahead[i][j]: lane i goes ahead of lane j
  for (genvar i = 0; i < N; i++) begin : g_abort_first
    assign abort_ahead[i][i] = 1'b0;
    for (genvar j = i + 1; j < N; j++) begin : g_pair
      logic first;

      always_comb begin
        if (abort_seen[i] && abort_seen[j]) begin
          abort_ahead[i][j] = first;
        end else if (abort_seen[j]) begin
          abort_ahead[i][j] = 1'b0;
        end else begin
          abort_ahead[i][j] = 1'b1;
        end
      end

      assign abort_ahead[j][i] = !abort_ahead[i][j];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else begin
          first <= abort_ahead[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic ahead;
      ahead = 1'b0;
      for (int j = 0; j < N; j++) begin
        ahead = ahead || (abort_req[j] && abort_ahead[j][i]);
      end
      abort_pick[i] = abort_req[i] && !ahead;
    end
  end

  always_comb begin
    abort_target_next = '0;
    for (int c = 0; c < N; c++) begin
      abort_target_next = abort_target_next | ({4{abort_pick[c]}} & abort_buffer[4*c +: 4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= '0;
      abort_valid <= 1'b0;
      abort_target <= '0;
    end else begin
      abort_seen <= abort_req & ~abort_pick;
      if (abort_req != '0) begin
        abort_target <= abort_target_next;
      end
      abort_valid <= abort_req != '0;
    end
  end

  assign end_accept = complete_pick;
  assign abort_accept = abort_pick;

  // buffer states and descriptors
  logic [15:0]   finish;
  logic [351:0]  claim_store;
  logic [351:0]  done_store;

  for (genvar b = 0; b < 16; b++) begin : g_buffer
    logic        claimed;
    logic        aborted;
    logic        released;
    logic        claim_clk;
    logic        done_clk;
    logic [21:0] claim_stored;
    logic [21:0] done_stored;

    assign claimed = claim_win && claim_target == 4'(b);
    assign finish[b] = complete_valid && complete_buffer == 4'(b) && state[2*b +: 2] == FILLING;
    assign aborted = abort_valid && abort_target == 4'(b);
    assign released = (release_valid[0] && release_buffer[3:0] == 4'(b)) || (release_valid[1] && release_buffer[7:4] == 4'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[2*b +: 2] <= FREE;
      end else begin
        case (state[2*b +: 2])
          FREE: begin
            if (claimed) begin
              state[2*b +: 2] <= FILLING;
            end
          end
          FILLING: begin
            if (finish[b]) begin
              state[2*b +: 2] <= READY;
            end else if (aborted) begin
              state[2*b +: 2] <= FREE;
            end
          end
          READY: begin
            if (pick_valid && pick_buffer == 4'(b)) begin
              state[2*b +: 2] <= READING;
            end
          end
          default: begin
            if (released) begin
              state[2*b +: 2] <= FREE;
            end
          end
        endcase
      end
    end

    clock_gate u_claim_gate (
      .clk         (clk),
      .enable      (claimed),
      .test_enable (scan_en),
      .gated_clk   (claim_clk)
    );

    clock_gate u_done_gate (
      .clk         (clk),
      .enable      (finish[b]),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge claim_clk) begin
      claim_stored <= claim_data;
    end

    always_ff @(posedge done_clk) begin
      done_stored <= complete_fields;
    end

    assign claim_store[22*b +: 22] = claim_stored;
    assign done_store[22*b +: 22] = done_stored;
  end

  assign buffer_state = state;

  // age matrix, one register a pair; one burst becomes ready a cycle
  for (genvar i = 0; i < 16; i++) begin : g_older
    assign age_older[16*i+i] = 1'b0;
    for (genvar j = i + 1; j < 16; j++) begin : g_younger
      logic older;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          older <= 1'b0;
        end else if (finish[j]) begin
          older <= 1'b1;
        end else if (finish[i]) begin
          older <= 1'b0;
        end
      end

      assign age_older[16*i+j] = older;
      assign age_older[16*j+i] = !older;
    end
  end

  // descriptor of the registered pick
  logic [21:0] picked_claim;
  logic [21:0] picked_done;

  assign picked_claim = claim_store[22*pick_buffer +: 22];
  assign picked_done = done_store[22*pick_buffer +: 22];

  assign launch_desc = {13'd0, picked_done[18:0], 3'd0, picked_done[21:19], pick_buffer, picked_claim};

endmodule
