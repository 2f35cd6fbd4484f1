module write_xbar #(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_CARRIERS-1:0]    wr_req,
  input  logic [3*NUM_CARRIERS-1:0]  wr_bank,
  input  logic [9*NUM_CARRIERS-1:0]  wr_row,
  input  logic [32*NUM_CARRIERS-1:0] wr_data,
  input  logic [NUM_CARRIERS-1:0]    wr_write,
  input  logic [NUM_CARRIERS-1:0]    wr_last,
  output logic [NUM_CARRIERS-1:0]    wr_grant,
  output logic [7:0]                 bank_wr_en,
  output logic [71:0]                bank_wr_row,
  output logic [255:0]               bank_wr_data
);

  localparam int N = NUM_CARRIERS;

  logic [N-1:0] bank_request [8];
  logic [N-1:0] bank_grant [8];
  logic [N-1:0] last_served [8];
  logic [N-1:0] first;
  logic [N-1:0] passed;

  // A word that lost its bank once goes with the last entries, so no entry
  // waits for more than one round of the other lanes.
  assign first = wr_last | passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= '0;
    end else begin
      passed <= wr_req & ~wr_grant;
    end
  end

  // requests by bank
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < N; c++) begin
        bank_request[k][c] = wr_req[c] && (wr_bank[3*c +: 3] == 3'(k));
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic [N-1:0] last_request;
    logic [N-1:0] upper_request;
    logic [N-1:0] upper_mask;
    logic [N-1:0] lower_lanes;
    logic [N-1:0] upper_last;
    logic         any_last;
    logic         any_upper_last;
    logic         any_upper;
    logic [N-1:0] pick;
    logic         granted;
    logic         write_next;
    logic [8:0]   row_next;
    logic [31:0]  data_next;

    assign last_request = bank_request[k] & first;

    // lanes above the one served last
    assign upper_mask = ~(last_served[k] | (last_served[k] - 1'b1));

    assign upper_request = bank_request[k] & upper_mask;

    assign upper_last = last_request & upper_mask;
    assign any_last = last_request != '0;
    assign any_upper_last = upper_last != '0;
    assign any_upper = upper_request != '0;

    // Each pick bit is decoded from the requests directly, which keeps the
    // request-to-data path shallow.
    always_comb begin
      for (int c = 0; c < N; c++) begin
        lower_lanes = N'((1 << c) - 1);
        if (first[c] && upper_mask[c]) begin
          pick[c] = bank_request[k][c] && ((upper_last & lower_lanes) == '0);
        end else if (first[c]) begin
          pick[c] = bank_request[k][c] && !any_upper_last && ((last_request & lower_lanes) == '0);
        end else if (upper_mask[c]) begin
          pick[c] = bank_request[k][c] && !any_last && ((upper_request & lower_lanes) == '0);
        end else begin
          pick[c] = bank_request[k][c] && !any_last && !any_upper && ((bank_request[k] & lower_lanes) == '0);
        end
      end
    end

    assign bank_grant[k] = pick;
    assign granted = bank_request[k] != '0;

    // winner's fields
    always_comb begin
      write_next = 1'b0;
      row_next = '0;
      data_next = '0;
      for (int c = 0; c < N; c++) begin
        write_next = write_next | (pick[c] & wr_write[c]);
        row_next = row_next | ({9{pick[c]}} & wr_row[9*c +: 9]);
        data_next = data_next | ({32{pick[c]}} & wr_data[32*c +: 32]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_served[k] <= {1'b1, {(N-1){1'b0}}};
      end else if (granted) begin
        last_served[k] <= pick;
      end
    end

    // bank write register, against the bank's din0 pins
    // verilator lint_off SYNCASYNCNET
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_wr_en[k] <= 1'b0;
      end else begin
        bank_wr_en[k] <= write_next;
      end
    end
    // verilator lint_on SYNCASYNCNET

    // Row and data load in every cycle and carry no reset. The macro reads
    // them only with bank_wr_en, and a load enable would put its mux on the
    // lane-to-bank path.
    always_ff @(posedge clk) begin
      bank_wr_row[9*k +: 9] <= row_next;
      bank_wr_data[32*k +: 32] <= data_next;
    end
  end

  // grant back to the lanes
  always_comb begin
    wr_grant = '0;
    for (int k = 0; k < 8; k++) begin
      wr_grant = wr_grant | bank_grant[k];
    end
  end

endmodule
