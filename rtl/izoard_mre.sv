// Always-on level of the mirror engine, built around the switched partition.
module izoard_mre (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  // POWER SEQUENCER
  input  logic         pwr_iso_en,
  input  logic         pwr_sw_rst_n,

  // TAP LANE 0
  input  logic         tap0_valid,
  input  logic         tap0_sop,
  input  logic         tap0_eop,
  input  logic [255:0] tap0_data,
  input  logic [63:0]  tap0_meta,
  output logic         tap0_dec_valid,
  output logic         tap0_dec_sample,

  // TAP LANE 1
  input  logic         tap1_valid,
  input  logic         tap1_sop,
  input  logic         tap1_eop,
  input  logic [255:0] tap1_data,
  input  logic [63:0]  tap1_meta,
  output logic         tap1_dec_valid,
  output logic         tap1_dec_sample,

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
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // The three mirror channels share one bus of 777 bits, channel 0 lowest, each as {data, eop, sop, valid}.
  // Every replica of the open state drives one slice of it.
  localparam int MIRROR_BITS = 777;
  localparam int MIRROR_REPLICAS = 7;
  localparam int MIRROR_SLICE = MIRROR_BITS / MIRROR_REPLICAS;

  logic                       main_rst_n;

  logic [1:0]                 head_start;
  logic [7:0]                 head_code [2];
  logic [95:0]                head_command;
  logic [1:0]                 decide;
  logic [1:0]                 sample;
  logic [2:0]                 session_length [2];
  logic [3:0]                 session_mask [2];
  logic [5:0]                 session_tag [2];
  logic [1:0]                 lookup_read_enable;
  logic [4:0]                 lookup_read_address [2];
  logic [1:0]                 session_read_enable;
  logic [4:0]                 session_read_address [2];
  logic [45:0]                session_row [2];

  logic [1:0]                 wr_valid;
  logic [1:0]                 wr_sop;
  logic [1:0]                 wr_eop;
  logic [1:0]                 wr_end;
  logic [255:0]               wr_data [2];
  logic [3:0]                 wr_mask [2];
  logic [5:0]                 wr_tag [2];
  logic [63:0]                wr_meta [2];

  logic [1:0]                 sampled_event;
  logic [1:0]                 unavailable_event [2];
  logic [1:0]                 protocol_event;

  logic                       row_read;
  logic [4:0]                 row_read_address;
  logic                       row_write;
  logic [4:0]                 row_write_address;
  logic [45:0]                row_write_data;
  logic [31:0]                session_enable;
  logic [1:0]                 seed_load;
  logic [31:0]                seed_value;

  logic                       cfg_valid;
  logic [7:0]                 cfg_tag;
  logic [15:0]                cfg_addr;
  logic                       cfg_ao;
  logic                       cfg_err;
  logic [63:0]                cfg_data;

  logic [MIRROR_REPLICAS-1:0] open_mirror;
  logic                       open_status;
  logic                       open_host;
  logic                       sw_rst_n;
  logic                       switched_up;

  logic [MIRROR_BITS-1:0]     mirror_raw;
  logic [MIRROR_BITS-1:0]     mirror_clamped;
  logic [258:0]               punt_raw;
  logic [258:0]               punt_clamped;
  logic                       sw_ready_raw;
  logic                       sw_ready;
  logic [17:0]                sw_scan_raw;
  logic [17:0]                sw_scan_clamped;

  // MAIN RESET
  mre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (main_rst_n)
  );

  // TAP LANES
  mre_tap_lane u_lane0 (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .tap_valid         (tap0_valid),
    .tap_sop           (tap0_sop),
    .tap_eop           (tap0_eop),
    .tap_data          (tap0_data),
    .tap_meta          (tap0_meta),
    .head_start        (head_start[0]),
    .head_code         (head_code[0]),
    .head_command      (head_command),
    .decide            (decide[0]),
    .sample            (sample[0]),
    .session_length    (session_length[0]),
    .session_mask      (session_mask[0]),
    .session_tag       (session_tag[0]),
    .switched_up       (switched_up),
    .wr_valid          (wr_valid[0]),
    .wr_sop            (wr_sop[0]),
    .wr_eop            (wr_eop[0]),
    .wr_end            (wr_end[0]),
    .wr_data           (wr_data[0]),
    .wr_mask           (wr_mask[0]),
    .wr_tag            (wr_tag[0]),
    .wr_meta           (wr_meta[0]),
    .sampled_event     (sampled_event[0]),
    .unavailable_event (unavailable_event[0]),
    .protocol_event    (protocol_event[0])
  );

  // Only lane 0 carries configuration, so lane 1 leaves its command fields open.
  mre_tap_lane u_lane1 (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .tap_valid         (tap1_valid),
    .tap_sop           (tap1_sop),
    .tap_eop           (tap1_eop),
    .tap_data          (tap1_data),
    .tap_meta          (tap1_meta),
    .head_start        (head_start[1]),
    .head_code         (head_code[1]),
    .head_command      (),
    .decide            (decide[1]),
    .sample            (sample[1]),
    .session_length    (session_length[1]),
    .session_mask      (session_mask[1]),
    .session_tag       (session_tag[1]),
    .switched_up       (switched_up),
    .wr_valid          (wr_valid[1]),
    .wr_sop            (wr_sop[1]),
    .wr_eop            (wr_eop[1]),
    .wr_end            (wr_end[1]),
    .wr_data           (wr_data[1]),
    .wr_mask           (wr_mask[1]),
    .wr_tag            (wr_tag[1]),
    .wr_meta           (wr_meta[1]),
    .sampled_event     (sampled_event[1]),
    .unavailable_event (unavailable_event[1]),
    .protocol_event    (protocol_event[1])
  );

  // SAMPLERS
  mre_sampler #(
    .RESET_SEED (32'h1)
  ) u_sampler0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .lookup         (head_start[0]),
    .lookup_code    (head_code[0]),
    .session_enable (session_enable),
    .read_enable    (lookup_read_enable[0]),
    .read_address   (lookup_read_address[0]),
    .row            (session_row[0][44:0]),
    .decide         (decide[0]),
    .sample         (sample[0]),
    .session_length (session_length[0]),
    .session_mask   (session_mask[0]),
    .session_tag    (session_tag[0]),
    .dec_valid      (tap0_dec_valid),
    .dec_sample     (tap0_dec_sample),
    .seed_load      (seed_load[0]),
    .seed           (seed_value)
  );

  mre_sampler #(
    .RESET_SEED (32'h2)
  ) u_sampler1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .lookup         (head_start[1]),
    .lookup_code    (head_code[1]),
    .session_enable (session_enable),
    .read_enable    (lookup_read_enable[1]),
    .read_address   (lookup_read_address[1]),
    .row            (session_row[1][44:0]),
    .decide         (decide[1]),
    .sample         (sample[1]),
    .session_length (session_length[1]),
    .session_mask   (session_mask[1]),
    .session_tag    (session_tag[1]),
    .dec_valid      (tap1_dec_valid),
    .dec_sample     (tap1_dec_sample),
    .seed_load      (seed_load[1]),
    .seed           (seed_value)
  );

  // SESSION TABLES
  // A configuration row read borrows the lane 0 read port, which its own head leaves idle.
  assign session_read_enable[0] = lookup_read_enable[0] | row_read;
  assign session_read_address[0] = row_read ? row_read_address : lookup_read_address[0];
  assign session_read_enable[1] = lookup_read_enable[1];
  assign session_read_address[1] = lookup_read_address[1];

  mre_session_ram u_session_ram0 (
    .clk           (clk),
    .read_enable   (session_read_enable[0]),
    .read_address  (session_read_address[0]),
    .read_data     (session_row[0]),
    .write_enable  (row_write),
    .write_address (row_write_address),
    .write_data    (row_write_data)
  );

  mre_session_ram u_session_ram1 (
    .clk           (clk),
    .read_enable   (session_read_enable[1]),
    .read_address  (session_read_address[1]),
    .read_data     (session_row[1]),
    .write_enable  (row_write),
    .write_address (row_write_address),
    .write_data    (row_write_data)
  );

  // CONFIGURATION
  mre_config u_config (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .head_start0        (head_start[0]),
    .head_code0         (head_code[0]),
    .head_command0      (head_command),
    .head_start1        (head_start[1]),
    .row_read           (row_read),
    .row_read_address   (row_read_address),
    .row_read_data      (session_row[0][44:0]),
    .row_write          (row_write),
    .row_write_address  (row_write_address),
    .row_write_data     (row_write_data),
    .session_enable     (session_enable),
    .seed_load          (seed_load),
    .seed_value         (seed_value),
    .sampled_event      (sampled_event),
    .unavailable_event0 (unavailable_event[0]),
    .unavailable_event1 (unavailable_event[1]),
    .protocol_event     (protocol_event),
    .switched_up        (switched_up),
    .cfg_valid          (cfg_valid),
    .cfg_tag            (cfg_tag),
    .cfg_addr           (cfg_addr),
    .cfg_ao             (cfg_ao),
    .cfg_err            (cfg_err),
    .cfg_data           (cfg_data)
  );

  // ISOLATION CONTROL
  mre_iso_ctrl #(
    .MIRROR_REPLICAS (MIRROR_REPLICAS)
  ) u_iso_ctrl (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .pwr_iso_en   (pwr_iso_en),
    .pwr_sw_rst_n (pwr_sw_rst_n),
    .open_mirror  (open_mirror),
    .open_status  (open_status),
    .open_host    (open_host),
    .sw_ready     (sw_ready),
    .sw_rst_n     (sw_rst_n),
    .switched_up  (switched_up)
  );

  // SWITCHED PARTITION
  izoard_sw u_sw (
    .clk        (clk),
    .host_clk   (host_clk),
    .sw_rst_n   (sw_rst_n),
    .host_rst_n (host_rst_n),
    .wr0_valid  (wr_valid[0]),
    .wr0_sop    (wr_sop[0]),
    .wr0_eop    (wr_eop[0]),
    .wr0_end    (wr_end[0]),
    .wr0_data   (wr_data[0]),
    .wr0_mask   (wr_mask[0]),
    .wr0_tag    (wr_tag[0]),
    .wr0_meta   (wr_meta[0]),
    .wr1_valid  (wr_valid[1]),
    .wr1_sop    (wr_sop[1]),
    .wr1_eop    (wr_eop[1]),
    .wr1_end    (wr_end[1]),
    .wr1_data   (wr_data[1]),
    .wr1_mask   (wr_mask[1]),
    .wr1_tag    (wr_tag[1]),
    .wr1_meta   (wr_meta[1]),
    .cfg_valid  (cfg_valid),
    .cfg_tag    (cfg_tag),
    .cfg_addr   (cfg_addr),
    .cfg_ao     (cfg_ao),
    .cfg_err    (cfg_err),
    .cfg_data   (cfg_data),
    .sw_ready   (sw_ready_raw),
    .mir0_valid (mirror_raw[0]),
    .mir0_sop   (mirror_raw[1]),
    .mir0_eop   (mirror_raw[2]),
    .mir0_data  (mirror_raw[258:3]),
    .mir0_ready (mir0_ready),
    .mir1_valid (mirror_raw[259]),
    .mir1_sop   (mirror_raw[260]),
    .mir1_eop   (mirror_raw[261]),
    .mir1_data  (mirror_raw[517:262]),
    .mir1_ready (mir1_ready),
    .mir2_valid (mirror_raw[518]),
    .mir2_sop   (mirror_raw[519]),
    .mir2_eop   (mirror_raw[520]),
    .mir2_data  (mirror_raw[776:521]),
    .mir2_ready (mir2_ready),
    .punt_valid (punt_raw[0]),
    .punt_sop   (punt_raw[1]),
    .punt_eop   (punt_raw[2]),
    .punt_data  (punt_raw[258:3]),
    .punt_ready (punt_ready),
    .scan_en    (scan_en),
    .scan_in    ({scan_in[21], scan_in[20:4]}),
    .scan_out   (sw_scan_raw)
  );

  // MIRROR CLAMPS
  for (genvar slice = 0; slice < MIRROR_REPLICAS; slice++) begin : g_mirror_clamp
    mre_iso_clamp #(
      .WIDTH (MIRROR_SLICE)
    ) u_mirror_clamp (
      .in   (mirror_raw[slice*MIRROR_SLICE +: MIRROR_SLICE]),
      .open (open_mirror[slice]),
      .out  (mirror_clamped[slice*MIRROR_SLICE +: MIRROR_SLICE])
    );
  end

  assign mir0_valid = mirror_clamped[0];
  assign mir0_sop = mirror_clamped[1];
  assign mir0_eop = mirror_clamped[2];
  assign mir0_data = mirror_clamped[258:3];
  assign mir1_valid = mirror_clamped[259];
  assign mir1_sop = mirror_clamped[260];
  assign mir1_eop = mirror_clamped[261];
  assign mir1_data = mirror_clamped[517:262];
  assign mir2_valid = mirror_clamped[518];
  assign mir2_sop = mirror_clamped[519];
  assign mir2_eop = mirror_clamped[520];
  assign mir2_data = mirror_clamped[776:521];

  // PUNT CLAMP
  mre_iso_clamp #(
    .WIDTH (259)
  ) u_punt_clamp (
    .in   (punt_raw),
    .open (open_host),
    .out  (punt_clamped)
  );

  assign punt_valid = punt_clamped[0];
  assign punt_sop = punt_clamped[1];
  assign punt_eop = punt_clamped[2];
  assign punt_data = punt_clamped[258:3];

  // STATUS AND SCAN CLAMPS
  mre_iso_clamp #(
    .WIDTH (1)
  ) u_ready_clamp (
    .in   (sw_ready_raw),
    .open (open_status),
    .out  (sw_ready)
  );

  mre_iso_clamp #(
    .WIDTH (17)
  ) u_scan_clamp (
    .in   (sw_scan_raw[16:0]),
    .open (open_status),
    .out  (sw_scan_clamped[16:0])
  );

  mre_iso_clamp #(
    .WIDTH (1)
  ) u_host_scan_clamp (
    .in   (sw_scan_raw[17]),
    .open (open_host),
    .out  (sw_scan_clamped[17])
  );

  // Chains 0 to 3 belong to this level and stay low until they are stitched.
  assign scan_out = {sw_scan_clamped, 4'b0000};

endmodule
