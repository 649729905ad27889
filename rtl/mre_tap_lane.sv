// Tap lane that tracks heads and forwards the sampled ones to the partition.
module mre_tap_lane (
  input  logic         clk,
  input  logic         rst_n,               // synchronous

  // TAP PINS
  input  logic         tap_valid,
  input  logic         tap_sop,
  input  logic         tap_eop,
  input  logic [255:0] tap_data,
  input  logic [63:0]  tap_meta,

  // INPUT STAGE
  output logic         head_start,
  output logic [7:0]   head_code,
  output logic [95:0]  head_command,        // command fields of a configuration head

  // DECISION STAGE
  output logic         decide,
  input  logic         sample,
  input  logic [2:0]   session_length,
  input  logic [3:0]   session_mask,
  input  logic [5:0]   session_tag,
  input  logic         switched_up,         // a beat sent now reaches a running partition

  // PARTITION WRITE PORT
  output logic         wr_valid,
  output logic         wr_sop,
  output logic         wr_eop,
  output logic         wr_end,
  output logic [255:0] wr_data,
  output logic [3:0]   wr_mask,
  output logic [5:0]   wr_tag,
  output logic [63:0]  wr_meta,

  // COUNTER EVENTS
  output logic         sampled_event,
  output logic [1:0]   unavailable_event,
  output logic         protocol_event
);

  logic         stage1_valid_q;
  logic         stage1_sop_q;
  logic         stage1_eop_q;
  logic [255:0] stage1_data_q;
  logic [63:0]  stage1_meta_q;

  logic         stage2_valid_q;
  logic         stage2_sop_q;
  logic         stage2_eop_q;
  logic [255:0] stage2_data_q;
  logic [63:0]  stage2_meta_q;

  logic         stage3_valid_q;
  logic         stage3_sop_q;
  logic         stage3_eop_q;
  logic [255:0] stage3_data_q;
  logic [63:0]  stage3_meta_q;

  logic         head_open_q;
  logic         forward_open_q;
  logic [2:0]   beat_index_q;             // index of the next beat of the forwarded head
  logic [2:0]   head_length_q;

  logic         head_open_next;
  logic         forward_open_next;
  logic         forward_valid;
  logic         forward_sop;
  logic         forward_last;
  logic         forward_end;
  logic         head_cut;
  logic         head_dropped;
  logic         protocol_error;
  logic         sop_last;
  logic         beat_last;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid_q <= 1'b0;
    else
      stage1_valid_q <= tap_valid;
  end

  always_ff @(posedge clk) begin
    stage1_sop_q <= tap_sop;
    stage1_eop_q <= tap_eop;
    stage1_data_q <= tap_data;
    stage1_meta_q <= tap_meta;
  end

  assign head_start = stage1_valid_q & stage1_sop_q;
  assign head_code = stage1_meta_q[63:56];
  assign head_command = stage1_data_q[95:0];

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sop_q <= stage1_sop_q;
    stage2_eop_q <= stage1_eop_q;
    stage2_data_q <= stage1_data_q;
    stage2_meta_q <= stage1_meta_q;
    stage3_sop_q <= stage2_sop_q;
    stage3_eop_q <= stage2_eop_q;
    stage3_data_q <= stage2_data_q;
    stage3_meta_q <= stage2_meta_q;
  end

  // DECISION STAGE
  assign decide = stage3_valid_q & stage3_sop_q;
  assign sop_last = stage3_eop_q | (session_length == 3'd0);
  assign beat_last = stage3_eop_q | (beat_index_q == head_length_q);

  // A forwarded head that loses the partition is cut in whichever cycle that happens, beat or not,
  // so that a reset during a gap between beats is counted and the rest of the head is dropped.
  always_comb begin
    head_open_next = head_open_q;
    forward_open_next = forward_open_q & switched_up;
    forward_valid = 1'b0;
    forward_sop = 1'b0;
    forward_last = 1'b0;
    forward_end = 1'b0;
    head_cut = forward_open_q & ~switched_up;
    head_dropped = 1'b0;
    protocol_error = 1'b0;

    if (stage3_valid_q && stage3_sop_q) begin
      protocol_error = head_open_q;
      head_open_next = ~stage3_eop_q;
      forward_end = forward_open_q & switched_up;
      forward_valid = sample & switched_up;
      forward_sop = forward_valid;
      forward_last = forward_valid & sop_last;
      forward_open_next = forward_valid & ~sop_last;
      head_dropped = sample & ~switched_up;
    end else if (stage3_valid_q && !head_open_q) begin
      protocol_error = 1'b1;
    end else if (stage3_valid_q) begin
      head_open_next = ~stage3_eop_q;
      forward_valid = forward_open_q & switched_up;
      forward_last = forward_valid & beat_last;
      forward_open_next = forward_valid & ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_open_q <= 1'b0;
      forward_open_q <= 1'b0;
    end else begin
      head_open_q <= head_open_next;
      forward_open_q <= forward_open_next;
    end
  end

  // The beat count loads at every sampled sop and steps at every beat of an open head, forwarded or not, since it
  // is read only while a head is forwarded. switched_up stays out of it, because the main reset lowers switched_up
  // at any point of a cycle and does not clear these registers.
  always_ff @(posedge clk) begin
    if (decide && sample) begin
      beat_index_q <= 3'd1;
      head_length_q <= session_length;
    end else if (stage3_valid_q && forward_open_q) begin
      beat_index_q <= beat_index_q + 3'd1;
    end
  end

  // PARTITION WRITE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_sop <= 1'b0;
      wr_eop <= 1'b0;
      wr_end <= 1'b0;
    end else begin
      wr_valid <= forward_valid;
      wr_sop <= forward_sop;
      wr_eop <= forward_last;
      wr_end <= forward_end;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= stage3_data_q;
    wr_meta <= stage3_meta_q;
    wr_mask <= session_mask;
    wr_tag <= session_tag;
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_event <= 1'b0;
      unavailable_event <= 2'd0;
      protocol_event <= 1'b0;
    end else begin
      sampled_event <= sample;
      unavailable_event <= {1'b0, head_cut} + {1'b0, head_dropped};
      protocol_event <= protocol_error;
    end
  end

endmodule
