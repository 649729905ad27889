// Counters, status and configuration read responses of the partition.
module mre_sw_regs (
  input  logic            clk,
  input  logic            rst,

  // CONFIGURATION READS
  input  logic            cfg_valid,
  input  logic [7:0]      cfg_tag,
  input  logic [15:0]     cfg_addr,
  input  logic            cfg_ao,
  input  logic            cfg_err,
  input  logic [63:0]     cfg_data,

  // COUNTER EVENTS
  input  logic [1:0]      drop_slot,
  input  logic [1:0]      drop_credit,
  input  logic [1:0]      drop_room,
  input  logic [3:0]      copy_done,
  input  logic            punt_discard,

  // STATUS
  input  logic [7:0]      free_slots,
  input  logic            write_idle,
  input  logic [3:0]      queue_valid,
  input  logic [3:0]      engine_idle,
  input  logic [2:0]      mirror_idle,
  input  logic            punt_idle,

  // RESPONSES
  output logic            resp_valid,
  output logic [255:0]    resp_data,
  input  logic            resp_pop
);

  localparam int COUNTERS = 12;

  logic                   req_valid_q;
  logic [7:0]             req_tag_q;
  logic [15:0]            req_addr_q;
  logic                   req_ao_q;
  logic                   req_err_q;
  logic [63:0]            req_data_q;

  // Counter order: drops by slot, credit and room for lane 0, then lane 1,
  // copies for destinations 0 to 3, punt discards, response drops.
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       count_event;

  logic [3:0][7:0]        resp_tag_q;
  logic [3:0][15:0]       resp_addr_q;
  logic [3:0]             resp_unmapped_q;
  logic [3:0][63:0]       resp_value_q;
  logic [1:0]             resp_head_q;
  logic [1:0]             resp_tail_q;
  logic [2:0]             resp_level_q;

  logic [63:0]            read_value;
  logic                   read_unmapped;
  logic                   resp_full;
  logic                   resp_store;
  logic                   resp_take;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    req_tag_q  <= cfg_tag;
    req_addr_q <= cfg_addr;
    req_ao_q   <= cfg_ao;
    req_err_q  <= cfg_err;
    req_data_q <= cfg_data;
  end

  // EVENT COUNTERS
  assign resp_full  = resp_level_q == 3'd4;
  assign resp_store = req_valid_q && !resp_full;
  assign resp_take  = resp_pop && resp_valid;

  assign count_event = {req_valid_q && resp_full,
                        punt_discard,
                        copy_done,
                        drop_room[1], drop_credit[1], drop_slot[1],
                        drop_room[0], drop_credit[0], drop_slot[0]};

  // The upper half steps on a registered all-ones flag of the lower half,
  // which keeps each carry chain at 16 bits.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        low_q      <= '0;
        high_q     <= '0;
        low_full_q <= 1'b0;
      end else if (count_event[i]) begin
        low_q      <= low_q + 16'd1;
        low_full_q <= low_q == 16'hFFFE;
        if (low_full_q)
          high_q <= high_q + 16'd1;
      end
    end

    assign count[i] = {high_q, low_q};
  end

  // IDLE STATUS
  // Read at 0x10E only: the partition has no idle port.
  logic sw_idle;
  always_ff @(posedge clk) begin
    if (rst)
      sw_idle <= 1'b0;
    else
      sw_idle <= write_idle && !(|queue_valid) && (&engine_idle) && (&mirror_idle) && punt_idle
              && resp_level_q == 3'd0;
  end

  // REGISTER READ
  always_comb begin
    read_value    = '0;
    read_unmapped = 1'b0;
    if (req_err_q) begin
      read_unmapped = 1'b1;
    end else if (req_ao_q) begin
      read_value = req_data_q;
    end else begin
      case (req_addr_q)
        16'h0100: read_value = 64'(count[0]);
        16'h0101: read_value = 64'(count[1]);
        16'h0102: read_value = 64'(count[2]);
        16'h0104: read_value = 64'(count[3]);
        16'h0105: read_value = 64'(count[4]);
        16'h0106: read_value = 64'(count[5]);
        16'h0108: read_value = 64'(count[6]);
        16'h0109: read_value = 64'(count[7]);
        16'h010A: read_value = 64'(count[8]);
        16'h010B: read_value = 64'(count[9]);
        16'h010C: read_value = 64'(count[10]);
        16'h010D: read_value = 64'(count[11]);
        16'h010E: read_value = {48'd0, free_slots, 7'd0, sw_idle};
        default:  read_unmapped = 1'b1;
      endcase
    end
  end

  // RESPONSE STORE
  // A read that finds four responses held is dropped, even when one leaves
  // in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_head_q  <= '0;
      resp_tail_q  <= '0;
      resp_level_q <= '0;
    end else begin
      if (resp_store)
        resp_tail_q <= resp_tail_q + 2'd1;
      if (resp_take)
        resp_head_q <= resp_head_q + 2'd1;
      resp_level_q <= resp_level_q + 3'(resp_store) - 3'(resp_take);
    end
  end

  always_ff @(posedge clk) begin
    if (resp_store) begin
      resp_tag_q[resp_tail_q]      <= req_tag_q;
      resp_addr_q[resp_tail_q]     <= req_addr_q;
      resp_unmapped_q[resp_tail_q] <= read_unmapped;
      resp_value_q[resp_tail_q]    <= read_value;
    end
  end

  assign resp_valid = resp_level_q != 3'd0;

  always_comb begin
    resp_data          = '0;
    resp_data[7:4]     = 4'd2;
    resp_data[23:16]   = resp_tag_q[resp_head_q];
    resp_data[39:24]   = resp_addr_q[resp_head_q];
    resp_data[40]      = resp_unmapped_q[resp_head_q];
    resp_data[191:128] = resp_value_q[resp_head_q];
  end

endmodule
