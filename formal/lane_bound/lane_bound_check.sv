module lane_bound_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_valid,
  input  logic        ing_sob,
  input  logic        ing_eob,
  input  logic [5:0]  ing_slot,
  input  logic [7:0]  ing_scale,
  input  logic [23:0] ing_llr,
  input  logic        lookup_ack,
  input  logic [31:0] lookup_entry,
  input  logic [11:0] figures_half,
  input  logic [9:0]  figures_words,
  input  logic        claim_accept,
  input  logic        claim_refused,
  input  logic        end_accept,
  input  logic        abort_accept,
  input  logic        wr_grant
);

  localparam int RECORDS = `RECORDS;
  localparam int LOOKUP_WAIT = 8;
  localparam int PATH_WAIT = 7;
  localparam int SYMBOL_GAP = `SYMBOL_GAP;

  logic        lookup_req;
  logic [5:0]  lookup_slot;
  logic        lookup_valid;
  logic        figures_valid;
  logic        claim_req;
  logic [3:0]  claim_buffer;
  logic [18:0] claim_fields;
  logic        claim_ok;
  logic        claim_fail;
  logic        end_req;
  logic        abort_req;
  logic [3:0]  abort_buffer;
  logic [3:0]  end_buffer;
  logic [21:0] end_fields;
  logic        wr_req;
  logic [2:0]  wr_bank;
  logic [8:0]  wr_row;
  logic [31:0] wr_data;
  logic        wr_write;
  logic        wr_last;
  logic [6:0]  events;

  ingress_lane #(
    .CARRIER (0),
    .RECORDS (RECORDS)
  ) u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ing_valid       (ing_valid),
    .ing_sob         (ing_sob),
    .ing_eob         (ing_eob),
    .ing_slot        (ing_slot),
    .ing_scale       (ing_scale),
    .ing_llr         (ing_llr),
    .lookup_req      (lookup_req),
    .lookup_slot     (lookup_slot),
    .lookup_ack      (lookup_ack),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .figures_valid   (figures_valid),
    .figures_half    (figures_half),
    .figures_words   (figures_words),
    .claim_req       (claim_req),
    .claim_buffer    (claim_buffer),
    .claim_fields    (claim_fields),
    .claim_accept    (claim_accept),
    .claim_ok        (claim_ok),
    .claim_fail      (claim_fail),
    .end_req         (end_req),
    .end_buffer      (end_buffer),
    .end_fields      (end_fields),
    .end_accept      (end_accept),
    .abort_req       (abort_req),
    .abort_buffer    (abort_buffer),
    .abort_accept    (abort_accept),
    .wr_req          (wr_req),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_write        (wr_write),
    .wr_last         (wr_last),
    .wr_grant        (wr_grant),
    .event_overrun   (events[0]),
    .event_disabled  (events[1]),
    .event_abort     (events[2]),
    .event_stray     (events[3]),
    .event_truncated (events[4]),
    .event_short     (events[5]),
    .event_long      (events[6])
  );

  // plan table: entry three edges and figures six edges after the lookup is taken
  logic [5:0] taken = '0;

  always_ff @(posedge clk) begin
    taken <= {taken[4:0], lookup_req && lookup_ack && rst_n};
  end

  assign lookup_valid = taken[2];
  assign figures_valid = taken[5];

  // burst table: answer two edges after the claim is taken, either way
  logic [1:0] accepted = '0;

  always_ff @(posedge clk) begin
    accepted <= {accepted[0], claim_req && claim_accept && rst_n};
  end

  assign claim_ok = accepted[1] && !claim_refused;
  assign claim_fail = accepted[1] && claim_refused;

  // waits of each request, bounded as the arbiters bound them
  logic [3:0] lookup_age = '0;
  logic [3:0] claim_age = '0;
  logic [3:0] end_age = '0;
  logic [3:0] abort_age = '0;
  logic [3:0] write_age = '0;
  logic [4:0] symbol_age = 5'd31;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    lookup_age <= (lookup_req && !lookup_ack) ? lookup_age + 4'd1 : 4'd0;
    claim_age <= (claim_req && !claim_accept) ? claim_age + 4'd1 : 4'd0;
    end_age <= (end_req && !end_accept) ? end_age + 4'd1 : 4'd0;
    abort_age <= (abort_req && !abort_accept) ? abort_age + 4'd1 : 4'd0;
    write_age <= (wr_req && !wr_grant) ? write_age + 4'd1 : 4'd0;
    symbol_age <= ing_valid ? 5'd1 : (symbol_age == 5'd31) ? symbol_age : symbol_age + 5'd1;
  end

  always_comb begin
    // one reset at the start, then none
    assume (started == rst_n);
    assume (!lookup_ack || lookup_req);
    assume (!claim_accept || claim_req);
    assume (!end_accept || end_req);
    assume (!abort_accept || abort_req);
    assume (!wr_grant || wr_req);
    assume (!(lookup_req && (lookup_age == 4'(LOOKUP_WAIT))) || lookup_ack);
    assume (!(claim_req && (claim_age == 4'(PATH_WAIT))) || claim_accept);
    assume (!(end_req && (end_age == 4'(PATH_WAIT))) || end_accept);
    assume (!(abort_req && (abort_age == 4'(PATH_WAIT))) || abort_accept);
    // a word that lost its bank once joins the last entries
    assume (!(wr_req && (write_age == 4'(wr_last ? PATH_WAIT : PATH_WAIT + 1))) || wr_grant);
    // at most one symbol in SYMBOL_GAP cycles
    assume (!ing_valid || (5'(SYMBOL_GAP) <= symbol_age));
  end

  // cycles since a record's burst stopped taking symbols
  logic [RECORDS-1:0][6:0] closed_age = '0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (!u_lane.record_valid[r] || (u_lane.start && u_lane.room && (u_lane.allocate_index == r))
          || ((u_lane.frame_state == 2'd1) && (u_lane.frame_index == r))) begin
        closed_age[r] <= '0;
      end else if (closed_age[r] != 7'd127) begin
        closed_age[r] <= closed_age[r] + 7'd1;
      end
    end
  end

  always_comb begin
    if (started) begin
      // no record is held longer than HOLD_LIMIT cycles after its burst's last symbol
      for (int r = 0; r < RECORDS; r++) begin
        assert (closed_age[r] < 7'(`HOLD_LIMIT));
      end
      // no burst start finds every record busy
      assert (!(u_lane.start && !u_lane.room));
      // no entry meets a full fifo
      assert (!(u_lane.fifo_count[3] && (u_lane.word_push || u_lane.completion_marker)));
    end
  end

endmodule
