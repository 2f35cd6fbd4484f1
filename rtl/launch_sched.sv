module launch_sched (
  input  logic         clk,
  input  logic         rst_n,
  output logic         pick_valid,
  output logic [3:0]   pick_buffer,
  output logic         pick_port,
  input  logic [1:0]   port_free,
  input  logic [1:0]   port_empty,
  input  logic [1:0]   port_ready_seen,
  input  logic [7:0]   port_held,
  input  logic [31:0]  buffer_state,
  input  logic [255:0] age_older,
  input  logic         complete_valid,
  input  logic [3:0]   complete_buffer
);

  logic [15:0] ready;
  logic [15:0] oldest;
  logic [3:0]  oldest_index;
  logic [1:0]  free;
  logic [1:0]  preferred;
  logic        second_better;
  logic        choose_second;

  // the buffer and the port of the last pick are still marked until the next edge
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      ready[b] = buffer_state[2*b +: 2] == 2'd2 && !(pick_valid && pick_buffer == 4'(b));
    end
    free[0] = port_free[0] && !(pick_valid && !pick_port);
    free[1] = port_free[1] && !(pick_valid && pick_port);
  end

  // oldest ready buffer
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [15:0] older_than;
      for (int j = 0; j < 16; j++) begin
        older_than[j] = age_older[16*j+i];
      end
      oldest[i] = ready[i] && !(|(ready & older_than));
    end
  end

  always_comb begin
    oldest_index = '0;
    for (int i = 0; i < 16; i++) begin
      oldest_index = oldest_index | ({4{oldest[i]}} & 4'(i));
    end
  end

  // port preference
  assign preferred = port_empty & port_ready_seen;

  always_comb begin
    if (preferred[0] != preferred[1]) begin
      second_better = preferred[1];
    end else if (port_empty[0] != port_empty[1]) begin
      second_better = port_empty[1];
    end else begin
      second_better = port_held[7:4] < port_held[3:0];
    end
  end

  assign choose_second = free[1] && (!free[0] || second_better);

  // A completion in the burst table's completion register is younger than every
  // ready buffer, so it is picked only when none is ready. It becomes ready at
  // the edge that loads the pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_buffer <= '0;
      pick_port <= 1'b0;
    end else begin
      pick_valid <= (|ready || complete_valid) && |free;
      pick_buffer <= |ready ? oldest_index : complete_buffer;
      pick_port <= choose_second;
    end
  end

endmodule
