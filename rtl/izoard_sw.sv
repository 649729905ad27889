// Switched-domain partition: buffer, copy scheduling and the mirror and punt channels.
module izoard_sw #(
  parameter int COPY_QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         host_clk,
  input  logic         sw_rst_n,
  input  logic         host_rst_n,

  // LANE 0
  input  logic         wr0_valid,
  input  logic         wr0_sop,
  input  logic         wr0_eop,
  input  logic         wr0_end,
  input  logic [255:0] wr0_data,
  input  logic [3:0]   wr0_mask,
  input  logic [5:0]   wr0_tag,
  input  logic [63:0]  wr0_meta,

  // LANE 1
  input  logic         wr1_valid,
  input  logic         wr1_sop,
  input  logic         wr1_eop,
  input  logic         wr1_end,
  input  logic [255:0] wr1_data,
  input  logic [3:0]   wr1_mask,
  input  logic [5:0]   wr1_tag,
  input  logic [63:0]  wr1_meta,

  // CONFIGURATION READS
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_tag,
  input  logic [15:0]  cfg_addr,
  input  logic         cfg_ao,
  input  logic         cfg_err,
  input  logic [63:0]  cfg_data,

  // STATUS
  output logic         sw_ready,

  // MIRROR CHANNELS
  output logic         mir0_valid,
  output logic         mir0_sop,
  output logic         mir0_eop,
  output logic [255:0] mir0_data,
  input  logic         mir0_ready,
  output logic         mir1_valid,
  output logic         mir1_sop,
  output logic         mir1_eop,
  output logic [255:0] mir1_data,
  input  logic         mir1_ready,
  output logic         mir2_valid,
  output logic         mir2_sop,
  output logic         mir2_eop,
  output logic [255:0] mir2_data,
  input  logic         mir2_ready,

  // PUNT CHANNEL
  output logic         punt_valid,
  output logic         punt_sop,
  output logic         punt_eop,
  output logic [255:0] punt_data,
  input  logic         punt_ready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,           // chains are stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // RESETS
  logic                   rst;
  logic                   rst_sync_n;
  logic                   host_rst;
  logic                   host_rst_sync_n;
  logic                   host_rst_seen;
  logic                   host_seen_sync_n;

  // WRITE SIDE
  logic                   avail_one;
  logic                   avail_two;
  logic [6:0]             low_slot;
  logic [6:0]             high_slot;
  logic                   alloc_low;
  logic                   alloc_high;
  logic [1:0]             wr_req;
  logic [1:0][7:0]        wr_row;
  logic [1:0][3:0]        wr_be;
  logic [1:0]             wr_gnt;
  logic [1023:0]          wr_data;
  logic                   push_valid;
  logic [3:0]             push_mask;
  logic [80:0]            push_entry;
  logic [1:0]             drop_slot;
  logic [1:0]             drop_credit;
  logic [1:0]             drop_room;
  logic                   write_idle;
  logic [7:0]             free_slots;

  // BUFFER
  logic [3:0]             ram_ce;
  logic                   ram_we;
  logic [7:0]             ram_addr;
  logic [1023:0]          ram_rd;

  // COPY SIDE
  logic [3:0]             queue_valid;
  logic [3:0][80:0]       queue_entry;
  logic [3:0]             queue_pop;
  logic [3:0]             rd_req;
  logic [3:0][7:0]        rd_row;
  logic [3:0][3:0]        rd_be;
  logic [3:0]             rd_gnt;
  logic [3:0]             rd_valid;
  logic [1023:0]          rd_data;
  logic [3:0]             copy_done;
  logic [3:0][6:0]        copy_done_slot;
  logic [3:0]             engine_idle;
  logic [3:0]             copy_valid;
  logic [3:0]             copy_sop;
  logic [3:0]             copy_eop;
  logic [3:0][255:0]      copy_data;
  logic [3:0]             copy_ready;

  // CHANNELS
  logic [2:0]             mirror_valid;
  logic [2:0]             mirror_sop;
  logic [2:0]             mirror_eop;
  logic [2:0][255:0]      mirror_data;
  logic [2:0]             mirror_ready;
  logic [2:0]             mirror_idle;
  logic                   resp_valid;
  logic [255:0]           resp_data;
  logic                   resp_pop;
  logic                   word_valid;
  logic [255:0]           word_data;
  logic                   word_ready;
  logic                   port_busy;
  logic                   punt_discard;
  logic                   punt_idle;

  // RESETS
  mre_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (sw_rst_n),
    .rst_sync_n (rst_sync_n)
  );

  mre_reset_sync u_host_rst_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_n && sw_rst_n),
    .rst_sync_n (host_rst_sync_n)
  );

  // The write side takes the host reset as data, so it enters clk through a
  // plain synchronizer and both of its edges are synchronous. An asynchronous
  // assertion would reach registers that the host reset does not clear.
  mre_sync #(
    .WIDTH (1)
  ) u_host_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_rst_n),
    .q     (host_seen_sync_n)
  );

  assign rst           = !rst_sync_n;
  assign host_rst      = !host_rst_sync_n;
  assign host_rst_seen = !host_seen_sync_n;

  always_ff @(posedge clk) begin
    if (rst)
      sw_ready <= 1'b0;
    else
      sw_ready <= 1'b1;
  end

  // WRITE PORT
  mre_write_port #(
    .COPY_QUEUE_DEPTH (COPY_QUEUE_DEPTH)
  ) u_write_port (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .lane_valid  ({wr1_valid, wr0_valid}),
    .lane_sop    ({wr1_sop, wr0_sop}),
    .lane_eop    ({wr1_eop, wr0_eop}),
    .lane_end    ({wr1_end, wr0_end}),
    .lane_data   ({wr1_data, wr0_data}),
    .lane_mask   ({wr1_mask, wr0_mask}),
    .lane_tag    ({wr1_tag, wr0_tag}),
    .lane_meta   ({wr1_meta, wr0_meta}),
    .avail_one   (avail_one),
    .avail_two   (avail_two),
    .low_slot    (low_slot),
    .high_slot   (high_slot),
    .alloc_low   (alloc_low),
    .alloc_high  (alloc_high),
    .wr_req      (wr_req),
    .wr_row      (wr_row),
    .wr_be       (wr_be),
    .wr_gnt      (wr_gnt),
    .wr_data     (wr_data),
    .push_valid  (push_valid),
    .push_mask   (push_mask),
    .push_entry  (push_entry),
    .queue_pop   (queue_pop),
    .drop_slot   (drop_slot),
    .drop_credit (drop_credit),
    .drop_room   (drop_room),
    .idle        (write_idle)
  );

  // SLOT MANAGER
  mre_slot_manager u_slot_manager (
    .clk        (clk),
    .rst        (rst),
    .avail_one  (avail_one),
    .avail_two  (avail_two),
    .low_slot   (low_slot),
    .high_slot  (high_slot),
    .alloc_low  (alloc_low),
    .alloc_high (alloc_high),
    .push_valid (push_valid),
    .push_slot  (push_entry[6:0]),
    .push_mask  (push_mask),
    .done       (copy_done),
    .done_slot  (copy_done_slot),
    .free_slots (free_slots)
  );

  // BUFFER
  mre_stripe_arbiter u_stripe_arbiter (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_req   (wr_req),
    .wr_row   (wr_row),
    .wr_be    (wr_be),
    .wr_gnt   (wr_gnt),
    .rd_req   (rd_req),
    .rd_row   (rd_row),
    .rd_be    (rd_be),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .ram_ce   (ram_ce),
    .ram_we   (ram_we),
    .ram_addr (ram_addr),
    .ram_rd   (ram_rd)
  );

  mre_buffer_ram u_buffer_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wd   (wr_data),
    .rd   (ram_rd)
  );

  // COPY QUEUES AND ENGINES
  // Engines 0 to 2 feed the mirror ports, engine 3 the punt FIFO.
  for (genvar d = 0; d < 4; d++) begin : gen_copy
    mre_copy_queue #(
      .DEPTH (COPY_QUEUE_DEPTH)
    ) u_copy_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (push_valid && push_mask[d]),
      .push_entry (push_entry),
      .q_valid    (queue_valid[d]),
      .q_entry    (queue_entry[d]),
      .q_pop      (queue_pop[d])
    );

    mre_copy_engine u_copy_engine (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .q_valid   (queue_valid[d]),
      .q_entry   (queue_entry[d]),
      .q_pop     (queue_pop[d]),
      .rd_req    (rd_req[d]),
      .rd_row    (rd_row[d]),
      .rd_be     (rd_be[d]),
      .rd_gnt    (rd_gnt[d]),
      .rd_valid  (rd_valid[d]),
      .rd_data   (rd_data),
      .done      (copy_done[d]),
      .done_slot (copy_done_slot[d]),
      .out_valid (copy_valid[d]),
      .out_sop   (copy_sop[d]),
      .out_eop   (copy_eop[d]),
      .out_data  (copy_data[d]),
      .out_ready (copy_ready[d]),
      .idle      (engine_idle[d])
    );
  end

  // MIRROR PORTS
  for (genvar m = 0; m < 3; m++) begin : gen_mirror
    mre_mirror_port u_mirror_port (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (copy_valid[m]),
      .in_sop    (copy_sop[m]),
      .in_eop    (copy_eop[m]),
      .in_data   (copy_data[m]),
      .in_ready  (copy_ready[m]),
      .out_valid (mirror_valid[m]),
      .out_sop   (mirror_sop[m]),
      .out_eop   (mirror_eop[m]),
      .out_data  (mirror_data[m]),
      .out_ready (mirror_ready[m]),
      .idle      (mirror_idle[m])
    );
  end

  assign mir0_valid   = mirror_valid[0];
  assign mir0_sop     = mirror_sop[0];
  assign mir0_eop     = mirror_eop[0];
  assign mir0_data    = mirror_data[0];
  assign mir1_valid   = mirror_valid[1];
  assign mir1_sop     = mirror_sop[1];
  assign mir1_eop     = mirror_eop[1];
  assign mir1_data    = mirror_data[1];
  assign mir2_valid   = mirror_valid[2];
  assign mir2_sop     = mirror_sop[2];
  assign mir2_eop     = mirror_eop[2];
  assign mir2_data    = mirror_data[2];
  assign mirror_ready = {mir2_ready, mir1_ready, mir0_ready};

  // PUNT PATH
  mre_punt_fifo u_punt_fifo (
    .clk           (clk),
    .rst           (rst),
    .host_rst_seen (host_rst_seen),
    .host_clk      (host_clk),
    .host_rst      (host_rst),
    .in_valid      (copy_valid[3]),
    .in_sop        (copy_sop[3]),
    .in_eop        (copy_eop[3]),
    .in_data       (copy_data[3]),
    .in_ready      (copy_ready[3]),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_pop      (resp_pop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .port_busy     (port_busy),
    .scan_en       (scan_en),
    .discard       (punt_discard),
    .idle          (punt_idle)
  );

  mre_punt_port u_punt_port (
    .host_clk   (host_clk),
    .host_rst   (host_rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_ready (word_ready),
    .punt_valid (punt_valid),
    .punt_sop   (punt_sop),
    .punt_eop   (punt_eop),
    .punt_data  (punt_data),
    .punt_ready (punt_ready),
    .busy       (port_busy)
  );

  // REGISTERS
  mre_sw_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .cfg_tag      (cfg_tag),
    .cfg_addr     (cfg_addr),
    .cfg_ao       (cfg_ao),
    .cfg_err      (cfg_err),
    .cfg_data     (cfg_data),
    .drop_slot    (drop_slot),
    .drop_credit  (drop_credit),
    .drop_room    (drop_room),
    .copy_done    (copy_done),
    .punt_discard (punt_discard),
    .free_slots   (free_slots),
    .write_idle   (write_idle),
    .queue_valid  (queue_valid),
    .engine_idle  (engine_idle),
    .mirror_idle  (mirror_idle),
    .punt_idle    (punt_idle),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_pop     (resp_pop)
  );

  assign scan_out = '0;

endmodule
