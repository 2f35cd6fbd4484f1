module table_bus_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ing_valid,
  input  logic        ing_sob,
  input  logic        ing_eob,
  input  logic [5:0]  ing_slot,
  input  logic [7:0]  ing_scale,
  input  logic [23:0] ing_llr,
  input  logic        lookup_ack,
  input  logic        lookup_valid,
  input  logic [31:0] lookup_entry,
  input  logic        figures_valid,
  input  logic [11:0] figures_half,
  input  logic [9:0]  figures_words,
  input  logic        claim_accept,
  input  logic        claim_ok,
  input  logic        claim_fail,
  input  logic        end_accept,
  input  logic        abort_accept,
  input  logic        wr_grant
);

  localparam int RECORDS = 8;

  logic        lookup_req;
  logic [5:0]  lookup_slot;
  logic        claim_req;
  logic [3:0]  claim_buffer;
  logic [18:0] claim_fields;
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
    .scan_en         (scan_en),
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

  // The run starts in reset, so the properties count from the first edge on,
  // and a later core reset ends every wait.
  logic        started = 1'b0;
  logic        claim_waited = 1'b0;
  logic        end_waited = 1'b0;
  logic [22:0] claim_bus = '0;
  logic [25:0] end_bus = '0;
  logic        abort_waited = 1'b0;
  logic [3:0]  abort_bus = '0;

  // the write crossbar and the burst table take only a request
  always_comb begin
    if (!`GRANT_UNBOUND) begin
      assume (!wr_grant || wr_req);
    end
    assume (!claim_accept || claim_req);
    assume (!end_accept || end_req);
    assume (!abort_accept || abort_req);
    assume (started || !rst_n);
    // functional mode, one answer a claim, no symbol in two cycles running
    assume (!scan_en);
    assume (!(claim_ok && claim_fail));
    assume (!(ing_valid && u_lane.in_valid));
    // A push into a full fifo loses a word or a completion marker, so the fifo
    // bound of the lane bound check is taken as given here.
    assume (!(u_lane.fifo_count[3] && (u_lane.word_push || u_lane.completion_marker)));
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    claim_waited <= rst_n && claim_req && !claim_accept;
    end_waited <= rst_n && end_req && !end_accept;
    abort_waited <= rst_n && abort_req && !abort_accept;
    abort_bus <= abort_buffer;
    claim_bus <= {claim_buffer, claim_fields};
    end_bus <= {end_buffer, end_fields};
  end

  logic [6:0] entries_held;

  // record index at ring position k from the head
  function automatic logic [2:0] ring(int k);
    int sum;
    sum = int'(u_lane.head) + k;
    return 3'((sum >= RECORDS) ? sum - RECORDS : sum);
  endfunction

  always_comb begin
    entries_held = '0;
    for (int k = 0; k < RECORDS; k++) begin
      if (u_lane.record_valid[k]) begin
        entries_held = entries_held + 7'(u_lane.record_entries[k]);
      end
    end
  end

  // fifo positions of the records, oldest first from the read pointer
  logic [3:0] entries_before [RECORDS+1];
  logic [RECORDS-1:0] record_finished;
  logic [2:0] position_record [8];
  logic [7:0] position_final;

  always_comb begin
    entries_before[0] = '0;
    for (int j = 0; j < RECORDS; j++) begin
      entries_before[j+1] = entries_before[j];
      if (4'(j) < u_lane.record_count) begin
        entries_before[j+1] = entries_before[j] + u_lane.record_entries[ring(j)];
      end
    end
    for (int j = 0; j < RECORDS; j++) begin
      record_finished[j] = (u_lane.record_entries[ring(j)] != 4'd0)
                           && u_lane.fifo_storage[3'(u_lane.fifo_read_pointer + entries_before[j+1] - 4'd1)][33];
    end
    for (int i = 0; i < 8; i++) begin
      position_record[i] = '0;
      position_final[i] = 1'b0;
      for (int j = RECORDS - 1; j >= 0; j--) begin
        if (4'(i) < entries_before[j+1]) begin
          position_record[i] = 3'(j);
          position_final[i] = (4'(i) + 4'd1) == entries_before[j+1];
        end
      end
    end
  end

  always_comb begin
    if (started && rst_n) begin
      // a claim never waits beside the lane's own abort
      assert (!(claim_req && abort_req));
      // each bus holds while its event waits
      if (claim_waited && claim_req) begin
        assert ({claim_buffer, claim_fields} == claim_bus);
      end
      if (end_waited) begin
        assert (end_req && {end_buffer, end_fields} == end_bus);
      end
      if (abort_waited) begin
        assert (abort_req && abort_buffer == abort_bus);
      end
    end
  end

`ifndef PROPERTIES_ONLY
  always_comb begin
    if (started && rst_n) begin
      // only a record's final entry is a last entry, and markers are last entries with bit 0 clear
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < u_lane.fifo_count) begin
          if (u_lane.fifo_storage[3'(u_lane.fifo_read_pointer + 4'(i))][33]) begin
            assert (position_final[i]);
          end
          if (!u_lane.fifo_storage[3'(u_lane.fifo_read_pointer + 4'(i))][32]) begin
            assert (u_lane.fifo_storage[3'(u_lane.fifo_read_pointer + 4'(i))][33]);
            assert (!u_lane.fifo_storage[3'(u_lane.fifo_read_pointer + 4'(i))][0]);
          end
        end
      end
      // every record but the youngest has its last entry in the fifo
      for (int j = 0; j < RECORDS; j++) begin
        if (4'(j) + 4'd1 < u_lane.record_count) begin
          assert (record_finished[j]);
        end
      end
      if (u_lane.record_count != 4'd0) begin
        assert (record_finished[u_lane.record_count - 4'd1]
                || ((u_lane.frame_state == 2'd1) && (u_lane.frame_index == u_lane.youngest))
                || (u_lane.product_valid && u_lane.product_last && (u_lane.product_index == u_lane.youngest)));
        if ((u_lane.frame_state == 2'd1) || (u_lane.product_valid && u_lane.record_valid[u_lane.product_index])) begin
          assert (!record_finished[u_lane.record_count - 4'd1]);
        end
      end
      // the word in the scale stage belongs to the youngest record
      if (u_lane.product_valid) begin
        assert (!u_lane.in_valid);
        if (u_lane.record_valid[u_lane.product_index]) begin
          assert (u_lane.product_index == u_lane.youngest);
        end
        if (u_lane.product_last) begin
          assert (u_lane.frame_state == 2'd0);
        end
      end
      for (int k = 0; k < RECORDS; k++) begin
        if (u_lane.record_valid[k] && u_lane.record_disabled[k]) begin
          assert (u_lane.record_entry[k]);
        end
      end

      // the fifo holds exactly the entries of the records
      assert (u_lane.fifo_count <= 4'd8);
      assert (entries_held == 7'(u_lane.fifo_count));
      // lane states that make the properties inductive
      assert (!(u_lane.claim_req && (u_lane.claim_wait || abort_req)));
      assert (!(u_lane.claim_wait && abort_req));
      assert (!(u_lane.end_next_valid && !end_req));
      // an abort of a claimed burst meets no claim and no other abort
      assert (!(u_lane.claimed_abort && (u_lane.claim_req || u_lane.claim_wait || u_lane.claim_issue)));
      assert (!(u_lane.claimed_abort && (abort_req || u_lane.direct_abort)));
      // the open burst is not sent while an abort or an orphaned claim waits
      if (u_lane.frame_state == 2'd1) begin
        assert (!(abort_req && u_lane.record_sent[u_lane.frame_index]));
        assert (!(u_lane.claim_wait && u_lane.claim_orphan && u_lane.record_sent[u_lane.frame_index]));
      end
      assert (!(u_lane.claim_req && !(u_lane.record_valid[u_lane.claim_owner] && u_lane.record_sent[u_lane.claim_owner])));
      assert (!(u_lane.claim_req && u_lane.record_claimed[u_lane.claim_owner]));
      assert (!(u_lane.claim_req && (u_lane.frame_state == 2'd1) && u_lane.record_claimed[u_lane.frame_index]));
      assert (!(u_lane.claim_wait && !u_lane.claim_orphan && (u_lane.frame_state == 2'd1)
                && u_lane.record_claimed[u_lane.frame_index]));
      assert (!(u_lane.claim_req && u_lane.record_disabled[u_lane.claim_owner]));
      assert (u_lane.record_count <= 4'(RECORDS));
      // every index names a record
      assert (int'(u_lane.head) < RECORDS);
      assert (int'(u_lane.frame_index) < RECORDS);
      assert (int'(u_lane.claim_owner) < RECORDS);
      assert (int'(u_lane.lookup_owner) < RECORDS);
      assert (int'(u_lane.product_index) < RECORDS);
      for (int k = 0; k < 6; k++) begin
        assert (int'(u_lane.flight_owner[k]) < RECORDS);
      end
      if (u_lane.frame_state == 2'd1) begin
        assert (u_lane.record_valid[u_lane.frame_index] && (u_lane.frame_index == u_lane.youngest));
      end
      assert (!(u_lane.granted && !(u_lane.context_valid && (u_lane.fifo_count != 4'd0))));
      if (u_lane.claim_wait && !u_lane.claim_orphan) begin
        assert (u_lane.record_valid[u_lane.claim_owner] && u_lane.record_sent[u_lane.claim_owner]
                && !u_lane.record_claimed[u_lane.claim_owner] && !u_lane.record_disabled[u_lane.claim_owner]);
      end
      // a lookup in flight belongs to a live record still without its entry
      if (u_lane.lookup_req) begin
        assert (u_lane.record_valid[u_lane.lookup_owner] && u_lane.record_asked[u_lane.lookup_owner]
                && !u_lane.record_entry[u_lane.lookup_owner]);
      end
      for (int k = 0; k <= 2; k++) begin
        if (u_lane.flight_valid[k] && !u_lane.flight_stale[k]) begin
          assert (u_lane.record_valid[u_lane.flight_owner[k]] && u_lane.record_asked[u_lane.flight_owner[k]]
                  && !u_lane.record_entry[u_lane.flight_owner[k]]);
          for (int m = k + 1; m <= 2; m++) begin
            if (u_lane.flight_valid[m] && !u_lane.flight_stale[m]) begin
              assert (u_lane.flight_owner[k] != u_lane.flight_owner[m]);
            end
          end
          if (u_lane.lookup_req) begin
            assert (u_lane.flight_owner[k] != u_lane.lookup_owner);
          end
        end
      end
      // records sit in ring order from the head, claimed and sent ones first
      for (int k = 0; k < RECORDS; k++) begin
        if (u_lane.record_valid[k] && u_lane.record_sent[k]) begin
          assert (u_lane.record_entry[k] && u_lane.record_asked[k]);
        end
        if (u_lane.record_valid[k] && u_lane.record_sent[k] && !u_lane.record_claimed[k] && !u_lane.record_disabled[k]) begin
          assert ((u_lane.claim_req || (u_lane.claim_wait && !u_lane.claim_orphan)) && (u_lane.claim_owner == 3'(k)));
        end
        if (u_lane.record_valid[k] && u_lane.record_entry[k]) begin
          assert (u_lane.record_asked[k]);
        end
        if (u_lane.record_valid[k] && u_lane.record_claimed[k]) begin
          assert (u_lane.record_sent[k] && !u_lane.record_disabled[k]);
        end
        assert (u_lane.record_valid[ring(k)] == (4'(k) < u_lane.record_count));
        for (int m = k + 1; m < RECORDS; m++) begin
          if (u_lane.record_valid[ring(m)] && u_lane.record_claimed[ring(m)]) begin
            assert (u_lane.record_claimed[ring(k)] || u_lane.record_disabled[ring(k)]);
          end
          if (u_lane.record_valid[ring(m)] && u_lane.record_sent[ring(m)]) begin
            assert (u_lane.record_sent[ring(k)] || u_lane.record_disabled[ring(k)]);
          end
        end
      end
    end
  end
`endif

endmodule
