// Admission, stripe gathering and queue push for the two sampled lanes.
module mre_write_port #(
  parameter int COPY_QUEUE_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // LANES
  input  logic [1:0]             lane_valid,
  input  logic [1:0]             lane_sop,
  input  logic [1:0]             lane_eop,
  input  logic [1:0]             lane_end,
  input  logic [1:0][255:0]      lane_data,
  input  logic [1:0][3:0]        lane_mask,
  input  logic [1:0][5:0]        lane_tag,
  input  logic [1:0][63:0]       lane_meta,

  // SLOT MANAGER
  input  logic                   avail_one,
  input  logic                   avail_two,
  input  logic [6:0]             low_slot,
  input  logic [6:0]             high_slot,
  output logic                   alloc_low,
  output logic                   alloc_high,

  // STRIPE WRITES
  output logic [1:0]             wr_req,
  output logic [1:0][7:0]        wr_row,
  output logic [1:0][3:0]        wr_be,
  input  logic [1:0]             wr_gnt,
  output logic [1023:0]          wr_data,      // stripe granted in the previous cycle

  // COPY QUEUES
  output logic                   push_valid,
  output logic [3:0]             push_mask,
  output logic [80:0]            push_entry,
  input  logic [3:0]             queue_pop,

  // COUNTER EVENTS
  output logic [1:0]             drop_slot,
  output logic [1:0]             drop_credit,
  output logic [1:0]             drop_room,
  output logic                   idle
);

  localparam logic [5:0] CREDITS = 6'(COPY_QUEUE_DEPTH);

  logic [1:0]                    in_valid_q;
  logic [1:0]                    in_end_q;
  logic [1:0][3:0]               in_mask_q;

  logic [1:0]                    sop_beat;
  logic [1:0]                    room;
  logic [1:0]                    admit;
  logic [1:0][6:0]               new_slot;
  logic [1:0]                    lane_busy;
  logic [1:0]                    lane_drain;
  logic [1:0]                    grant_last;
  logic [1:0][80:0]              lane_entry;
  logic [1:0][3:0]               lane_entry_mask;
  logic [3:0][1023:0]            stripe_word;  // lane * 2 + stripe register

  logic [3:0][5:0]               credit_q;
  logic [3:0]                    credit_return_q;
  logic [3:0]                    credit_one_q;
  logic [3:0]                    credit_two_q;
  logic [3:0][5:0]               credit_keep;
  logic [3:0][5:0]               credit_less;
  logic [3:0][5:0]               credit_least;
  logic [3:0][1:0]               credit_take;
  logic                          credit_ok0;
  logic                          credit_ok1_alone;
  logic                          credit_ok1_after;
  logic                          slot_ok1;
  logic                          credit_ok1;

  logic                          data_lane_q;
  logic                          data_stripe_q;
  logic                          push_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
      in_end_q   <= '0;
    end else begin
      in_valid_q <= lane_valid;
      in_end_q   <= lane_end;
    end
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic         input_clk;
    logic         in_sop_q;
    logic         in_eop_q;
    logic [255:0] in_data_q;
    logic [3:0]   in_lane_mask_q;
    logic [5:0]   in_tag_q;
    logic [63:0]  in_meta_q;

    // Head state
    logic         head_open_q;
    logic [2:0]   head_beats_q;        // beats received so far
    logic [6:0]   head_slot_q;
    logic         head_desc_q;
    logic         next_desc_q;
    logic         fill_q;              // stripe register taking the next beat
    logic         drain_q;             // stripe register written next

    // Stripe registers
    logic [1:0]       held;
    logic [1:0]       pend;
    logic [1:0]       last;
    logic [1:0]       stripe_desc;
    logic [1:0][2:0]  stripe_count;    // beats of the head, minus one
    logic [1:0][3:0]  stripe_be;
    logic [1:0][7:0]  stripe_row;

    // Head descriptors
    logic [1:0][3:0]  desc_mask;
    logic [1:0][5:0]  desc_tag;
    logic [1:0][63:0] desc_meta;

    logic         close_early;         // end, or a sop while a head is open
    logic         next_beat;           // beat of the open head
    logic         crossing;
    logic         write_now;           // the stripe closed in this cycle is next to drain
    logic         target;
    logic         write_beat;
    logic         capture;
    logic         beat_stripe;
    logic         beat_end;
    logic [2:0]   beat_index;
    logic [6:0]   beat_slot;
    logic         grant;
    logic         drain_desc;

    // Input registers
    mre_clock_gate u_input_gate (
      .clk     (clk),
      .en      (lane_valid[lane]),
      .test_en (scan_en),
      .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
      in_sop_q       <= lane_sop[lane];
      in_eop_q       <= lane_eop[lane];
      in_data_q      <= lane_data[lane];
      in_lane_mask_q <= lane_mask[lane];
      in_tag_q       <= lane_tag[lane];
      in_meta_q      <= lane_meta[lane];
    end

    assign in_mask_q[lane] = in_lane_mask_q;

    // Beat decode
    // An end marker applies before a beat of the same cycle, so a beat that
    // is not a sop finds no open head and is dropped with it.
    assign sop_beat[lane] = in_valid_q[lane] && in_sop_q;
    assign close_early    = head_open_q && (in_end_q[lane] || sop_beat[lane]);
    assign next_beat      = in_valid_q[lane] && !in_sop_q && !in_end_q[lane] && head_open_q;
    assign crossing       = next_beat && head_beats_q == 3'd4;
    assign target         = fill_q ^ close_early;
    assign room[lane]     = !held[target];

    // Beat placement
    // A sop beat with room is captured even when the head is dropped for a
    // slot or a credit, which keeps the slow admission terms off the data
    // enables. The stripe register is free then, so nothing held is
    // overwritten.
    assign write_beat  = admit[lane] || next_beat;
    assign capture     = (sop_beat[lane] && room[lane]) || next_beat;
    assign beat_index  = sop_beat[lane] ? 3'd0 : head_beats_q;
    assign beat_slot   = sop_beat[lane] ? new_slot[lane] : head_slot_q;
    assign beat_stripe = sop_beat[lane] ? target : fill_q ^ crossing;
    assign beat_end    = in_eop_q || beat_index == 3'd7;
    assign grant       = wr_gnt[lane];

    // Stripe registers
    // A full stripe stays open until its head's next beat or end shows
    // whether it holds the head's last beat. A stripe closed by that beat or
    // by an end asks for its write in the same cycle, ahead of its request
    // register, so that a lane alone never has two stripes waiting and its
    // next sop finds room.
    for (genvar stripe = 0; stripe < 2; stripe++) begin : gen_stripe
      logic       held_q;
      logic       pend_q;
      logic       last_q;
      logic       desc_q;
      logic [2:0] count_q;
      logic [3:0] be_q;
      logic [7:0] row_q;
      logic       drained;
      logic       written;
      logic       closed_early;
      logic       closed_crossing;
      logic       closed_beat;

      assign drained         = grant && drain_q == 1'(stripe);
      assign written         = write_beat && beat_stripe == 1'(stripe);
      assign closed_early    = close_early && fill_q == 1'(stripe);
      assign closed_crossing = crossing && fill_q == 1'(stripe);
      assign closed_beat     = written && beat_end;

      always_ff @(posedge clk) begin
        if (rst) begin
          held_q <= 1'b0;
          pend_q <= 1'b0;
        end else begin
          if (drained) begin
            held_q <= 1'b0;
            pend_q <= 1'b0;
          end
          if (written)
            held_q <= 1'b1;
          if (((closed_early || closed_crossing) && !drained) || closed_beat)
            pend_q <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (written) begin
          if (held_q) begin
            be_q[beat_index[1:0]] <= 1'b1;
          end else begin
            be_q  <= 4'b1 << beat_index[1:0];
            row_q <= {beat_slot, beat_index[2]};
          end
          last_q  <= beat_end;
          count_q <= beat_index;
          desc_q  <= sop_beat[lane] ? next_desc_q : head_desc_q;
        end

        if (closed_early)
          last_q <= 1'b1;
      end

      assign held[stripe]         = held_q;
      assign pend[stripe]         = pend_q;
      assign last[stripe]         = last_q;
      assign stripe_desc[stripe]  = desc_q;
      assign stripe_count[stripe] = count_q;
      assign stripe_be[stripe]    = be_q;
      assign stripe_row[stripe]   = row_q;

      for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        logic         bank_clk;
        logic         bank_write;
        logic [255:0] bank_data_q;

        assign bank_write = capture && beat_stripe == 1'(stripe) && beat_index[1:0] == 2'(bank);

        mre_clock_gate u_bank_gate (
          .clk     (clk),
          .en      (bank_write),
          .test_en (scan_en),
          .gclk    (bank_clk)
        );

        always_ff @(posedge bank_clk)
          bank_data_q <= in_data_q;

        assign stripe_word[2*lane + stripe][256*bank +: 256] = bank_data_q;
      end
    end

    // Head tracking
    always_ff @(posedge clk) begin
      if (rst) begin
        head_open_q <= 1'b0;
        next_desc_q <= 1'b0;
        fill_q      <= 1'b0;
        drain_q     <= 1'b0;
      end else begin
        if (admit[lane]) begin
          head_open_q <= !beat_end;
          next_desc_q <= !next_desc_q;
        end else if (close_early || (next_beat && beat_end)) begin
          head_open_q <= 1'b0;
        end

        fill_q  <= fill_q ^ close_early ^ crossing ^ (write_beat && beat_end);
        drain_q <= drain_q ^ grant;
      end
    end

    always_ff @(posedge clk) begin
      if (admit[lane]) begin
        head_beats_q <= 3'd1;
        head_slot_q  <= new_slot[lane];
        head_desc_q  <= next_desc_q;
      end else if (next_beat) begin
        head_beats_q <= head_beats_q + 3'd1;
      end
    end

    // Head descriptors
    // A sop beat with room loads the free descriptor even when the head is
    // then dropped, which keeps the admission terms off the gate enable.
    // With room, the only stripe that can be held belongs to the last
    // admitted head, so the free descriptor is not in use.
    for (genvar desc = 0; desc < 2; desc++) begin : gen_desc
      logic        desc_clk;
      logic [3:0]  mask_q;
      logic [5:0]  tag_q;
      logic [63:0] meta_q;

      mre_clock_gate u_desc_gate (
        .clk     (clk),
        .en      (sop_beat[lane] && room[lane] && next_desc_q == 1'(desc)),
        .test_en (scan_en),
        .gclk    (desc_clk)
      );

      always_ff @(posedge desc_clk) begin
        mask_q <= in_lane_mask_q;
        tag_q  <= in_tag_q;
        meta_q <= in_meta_q;
      end

      assign desc_mask[desc] = mask_q;
      assign desc_tag[desc]  = tag_q;
      assign desc_meta[desc] = meta_q;
    end

    // Write request and queue entry of the oldest held stripe
    assign write_now              = (close_early || crossing) && drain_q == fill_q;
    assign drain_desc             = stripe_desc[drain_q];
    assign wr_req[lane]           = pend[drain_q] || write_now;
    assign wr_row[lane]           = stripe_row[drain_q];
    assign wr_be[lane]            = stripe_be[drain_q];
    assign grant_last[lane]       = grant && (last[drain_q] || (write_now && close_early));
    assign lane_drain[lane]       = drain_q;
    assign lane_entry_mask[lane]  = desc_mask[drain_desc];
    assign lane_entry[lane]       = {desc_meta[drain_desc],
                                     1'(lane),
                                     desc_tag[drain_desc],
                                     stripe_count[drain_q],
                                     wr_row[lane][7:1]};
    assign lane_busy[lane]        = head_open_q || (|held);
  end

  // ADMISSION
  assign credit_ok0       = &(~in_mask_q[0] | credit_one_q);
  assign credit_ok1_alone = &(~in_mask_q[1] | credit_one_q);
  assign credit_ok1_after = &(~in_mask_q[1] | (in_mask_q[0] & credit_two_q) | (~in_mask_q[0] & credit_one_q));

  assign admit[0]   = sop_beat[0] && avail_one && credit_ok0 && room[0];
  assign slot_ok1   = admit[0] ? avail_two : avail_one;
  assign credit_ok1 = admit[0] ? credit_ok1_after : credit_ok1_alone;
  assign admit[1]   = sop_beat[1] && slot_ok1 && credit_ok1 && room[1];

  assign alloc_low   = admit[0];
  assign alloc_high  = admit[1];
  assign new_slot[0] = low_slot;
  assign new_slot[1] = high_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_slot   <= '0;
      drop_credit <= '0;
      drop_room   <= '0;
    end else begin
      drop_slot[0]   <= sop_beat[0] && !avail_one;
      drop_credit[0] <= sop_beat[0] && avail_one && !credit_ok0;
      drop_room[0]   <= sop_beat[0] && avail_one && credit_ok0 && !room[0];
      drop_slot[1]   <= sop_beat[1] && !slot_ok1;
      drop_credit[1] <= sop_beat[1] && slot_ok1 && !credit_ok1;
      drop_room[1]   <= sop_beat[1] && slot_ok1 && credit_ok1 && !room[1];
    end
  end

  // WRITE DATA
  // The buffer reads a stripe register in the cycle after its grant.
  always_ff @(posedge clk) begin
    if (|wr_gnt) begin
      data_lane_q   <= wr_gnt[1];
      data_stripe_q <= wr_gnt[1] ? lane_drain[1] : lane_drain[0];
    end
  end

  assign wr_data = stripe_word[{data_lane_q, data_stripe_q}];

  // PUSH
  always_ff @(posedge clk) begin
    if (rst)
      push_valid <= 1'b0;
    else
      push_valid <= |grant_last;
  end

  mre_clock_gate u_push_gate (
    .clk     (clk),
    .en      (|grant_last),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_mask  <= wr_gnt[1] ? lane_entry_mask[1] : lane_entry_mask[0];
    push_entry <= wr_gnt[1] ? lane_entry[1] : lane_entry[0];
  end

  // CREDITS
  // Pops come back one cycle late, which only delays a credit. The three
  // possible counts and their flags are formed ahead of the admission terms,
  // which then only select one.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      credit_keep[d] = credit_q[d] + 6'(credit_return_q[d]);
      credit_less[d] = credit_keep[d] - 6'd1;
      credit_least[d] = credit_keep[d] - 6'd2;
      credit_take[d] = {admit[0] && in_mask_q[0][d], admit[1] && in_mask_q[1][d]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q        <= {4{CREDITS}};
      credit_one_q    <= '1;
      credit_two_q    <= '1;
      credit_return_q <= '0;
    end else begin
      credit_return_q <= queue_pop;
      for (int d = 0; d < 4; d++) begin
        case (credit_take[d])
          2'b00: begin
            credit_q[d]     <= credit_keep[d];
            credit_one_q[d] <= credit_keep[d] != 6'd0;
            credit_two_q[d] <= credit_keep[d] > 6'd1;
          end
          2'b11: begin
            credit_q[d]     <= credit_least[d];
            credit_one_q[d] <= credit_least[d] != 6'd0;
            credit_two_q[d] <= credit_least[d] > 6'd1;
          end
          default: begin
            credit_q[d]     <= credit_less[d];
            credit_one_q[d] <= credit_less[d] != 6'd0;
            credit_two_q[d] <= credit_less[d] > 6'd1;
          end
        endcase
      end
    end
  end

  assign idle = !(|in_valid_q) && !(|lane_busy) && !push_valid;

endmodule
