// Punt FIFO from the main clock to the host clock, with configuration responses merged between packets.
module mre_punt_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         host_rst_seen,
  input  logic         host_clk,
  input  logic         host_rst,
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         in_sop,        // framing follows eop, so the word after an eop is the header
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_eop,
  input  logic [255:0] in_data,
  output logic         in_ready,
  input  logic         resp_valid,
  input  logic [255:0] resp_data,
  output logic         resp_pop,
  output logic         word_valid,
  output logic [255:0] word_data,
  input  logic         word_ready,
  input  logic         port_busy,
  input  logic         scan_en,
  output logic         discard,
  output logic         idle
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    for (int i = 6; i >= 0; i--)
      from_gray[i] = ^(gray >> i);
  endfunction

  // WRITE SIDE STATE
  logic         in_packet_q;          // an engine packet has started and not ended
  logic         discarding_q;
  logic         ready_was_q;          // the read side was seen ready, since the write side's reset
  logic         dropped_q;            // a word of the current packet was discarded
  logic         engine_turn_q;
  logic         response_turn_q;
  logic         space_q;
  logic [6:0]   accept_ptr_q;         // words accepted, including the one in the stage
  logic [6:0]   write_ptr_q;          // words written to the RAM
  logic [6:0]   write_gray_q;
  logic [6:0]   read_ptr_seen_q;
  logic         write_ack_q;          // the last read side request seen while the pointers were held at zero
  logic         stage_valid_q;
  logic [5:0]   stage_address_q;
  logic [255:0] stage_data_q;

  logic         drop;
  logic         read_lost;
  logic         open;
  logic         engine_take;
  logic         take;
  logic         store;
  logic         in_packet_next;
  logic         response_waiting;
  logic [6:0]   accept_ptr_next;
  logic [6:0]   write_ptr_next;
  logic [6:0]   full_mark;
  logic         stage_clk;
  logic [6:0]   read_gray_sync;
  logic         read_idle_sync;
  logic         read_ready_seen;
  logic         read_request_seen;

  // READ SIDE STATE
  logic [6:0]   read_ptr_q;
  logic [6:0]   read_gray_q;
  logic         word_valid_q;
  logic         read_idle_q;
  logic         read_ready_q;         // out of reset and its request answered
  logic         read_request_q;       // changes once after each reset, to ask for the write side's answer
  logic         request_due_q;        // out of reset, request not yet made

  logic [6:0]   write_gray_sync;
  logic         write_ack_sync;
  logic         available;
  logic         read;
  logic [6:0]   read_ptr_next;

  // ACCEPT
  // Words are taken and thrown away while the host side is in reset, so that
  // punt copies keep completing and their slots still free. A held response
  // is then thrown away at once, ahead of the engine, because one that waited
  // for a packet boundary could outlast the discarding and be sent. The host
  // reset is seen through its synchronizer, or, when it is too short for that,
  // when the read side stops being ready. After the write side's own reset
  // nothing is in flight, so words and responses wait for the read side.
  assign read_lost        = ready_was_q && !read_ready_seen;
  assign drop             = discarding_q || host_rst_seen || read_lost;
  assign open             = (space_q && read_ready_seen) || drop;
  assign in_ready         = engine_turn_q && open && !(drop && resp_valid);
  assign resp_pop         = resp_valid && (drop || (response_turn_q && open));
  assign engine_take      = in_valid && in_ready;
  assign take             = engine_take || resp_pop;
  assign store            = take && !drop;
  assign in_packet_next   = engine_take ? !in_eop : in_packet_q;
  assign response_waiting = resp_valid && !resp_pop;

  // BOUNDARY ARBITRATION
  // A response seen in the cycle before a packet boundary wins it. After a pop
  // the engine waits one cycle, so a response queued behind it is seen first.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q     <= 1'b0;
      engine_turn_q   <= 1'b0;
      response_turn_q <= 1'b0;
    end else begin
      in_packet_q     <= in_packet_next;
      engine_turn_q   <= in_packet_next || (!response_waiting && !resp_pop);
      response_turn_q <= !in_packet_next && response_waiting;
    end
  end

  // DISCARD
  always_ff @(posedge clk) begin
    if (rst) begin
      discarding_q <= 1'b0;
      ready_was_q  <= 1'b0;
      dropped_q    <= 1'b0;
      discard      <= 1'b0;
    end else begin
      discarding_q <= host_rst_seen || read_lost || (discarding_q && (!read_ready_seen || in_packet_next));
      ready_was_q  <= read_ready_seen;
      discard      <= drop && (resp_pop || (engine_take && !dropped_q));

      if (engine_take && in_eop)
        dropped_q <= 1'b0;
      else if (engine_take && drop)
        dropped_q <= 1'b1;
    end
  end

  // WRITE POINTERS
  // The write pointers go to zero, and stay there, while the read side is not
  // seen ready. The read side leaves reset with its pointer at zero and starts
  // only once this side has answered a request made after that reset: each
  // release changes the request, and the answer copies it only while the
  // pointers are held at zero. An answer or a zero pointer from before the
  // reset, while words were still being written, can't start it, so a pointer
  // that jumps is never sampled by a running read side, whichever side a reset
  // reaches first.
  assign accept_ptr_next = accept_ptr_q + 7'(store);
  assign write_ptr_next  = write_ptr_q + 7'(stage_valid_q);
  assign full_mark       = {!read_ptr_seen_q[6], read_ptr_seen_q[5:0]};

  always_ff @(posedge clk) begin
    if (rst)
      write_ack_q <= 1'b0;
    else if (!read_ready_seen)
      write_ack_q <= read_request_seen;
  end

  always_ff @(posedge clk) begin
    if (!read_ready_seen) begin
      accept_ptr_q <= '0;
      write_ptr_q  <= '0;
      write_gray_q <= '0;
    end else begin
      accept_ptr_q <= accept_ptr_next;
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= to_gray(write_ptr_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      space_q <= 1'b0;
    else
      space_q <= accept_ptr_next != full_mark;
  end

  // An accepted word is always written, even into a reset, to keep the accept
  // and write pointers in step.
  always_ff @(posedge clk) begin
    stage_valid_q   <= store;
    stage_address_q <= accept_ptr_q[5:0];
    read_ptr_seen_q <= from_gray(read_gray_sync);
  end

  // WRITE STAGE
  mre_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (store),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= resp_pop ? resp_data : in_data;
  end

  // STORAGE
  mre_punt_ram u_ram (
    .write_clk     (clk),
    .write_enable  (stage_valid_q),
    .write_address (stage_address_q),
    .write_data    (stage_data_q),
    .read_clk      (host_clk),
    .read_enable   (read),
    .read_address  (read_ptr_q[5:0]),
    .read_data     (word_data)
  );

  // SYNCHRONIZERS
  mre_sync #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  mre_sync #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  mre_sync #(
    .WIDTH (1)
  ) u_read_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_ready_q),
    .q     (read_ready_seen)
  );

  mre_sync #(
    .WIDTH (1)
  ) u_read_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_request_q),
    .q     (read_request_seen)
  );

  mre_sync #(
    .WIDTH (1)
  ) u_write_ack_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (write_ack_q),
    .q     (write_ack_sync)
  );

  // READ SIDE
  // The RAM output register holds the head word, so a read is issued whenever
  // it is empty or being taken, and packets follow each other without a gap.
  assign available     = read_ready_q && write_gray_sync != read_gray_q;
  assign read          = available && (!word_valid_q || word_ready);
  assign read_ptr_next = read_ptr_q + 7'(read);

  // The request is made in the first cycle after reset, as the opposite of the
  // answer then seen. An answer that equals it and is already on its way was
  // given while the pointers were held at zero with no reader since, so it
  // may start the read side too.
  always_ff @(posedge host_clk) begin
    if (!host_rst && request_due_q)
      read_request_q <= !write_ack_sync;
  end

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      read_ptr_q    <= '0;
      read_gray_q   <= '0;
      word_valid_q  <= 1'b0;
      read_idle_q   <= 1'b1;
      read_ready_q  <= 1'b0;
      request_due_q <= 1'b1;
    end else begin
      request_due_q <= 1'b0;
      read_ready_q  <= read_ready_q || (!request_due_q && write_ack_sync == read_request_q && write_gray_sync == '0);
      read_ptr_q   <= read_ptr_next;
      read_gray_q  <= to_gray(read_ptr_next);
      word_valid_q <= read || (word_valid_q && !word_ready);
      read_idle_q  <= !available && !word_valid_q && !port_busy;
    end
  end

  assign word_valid = word_valid_q;

  // IDLE
  // The read pointer passes one more register than the idle flag on its way
  // in, so it never shows the FIFO drained before the flag has dropped.
  mre_sync #(
    .WIDTH (1)
  ) u_read_idle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_idle_q),
    .q     (read_idle_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= !store && !stage_valid_q && accept_ptr_q == read_ptr_seen_q && read_idle_sync;
  end

endmodule
