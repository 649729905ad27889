// Isolation testbench: with the partition's outputs unknown, clamped outputs stay low and decisions stay correct.
`timescale 1ns/1ps

module isolation_check_tb;

  localparam [7:0]  CONFIG_CODE = 8'hFF;
  localparam [3:0]  OP_WRITE = 4'd1;
  localparam [3:0]  OP_READ = 4'd2;
  localparam [15:0] STATUS = 16'h10E;
  localparam integer IDLE_READS = 10;
  localparam integer REPORT_LIMIT = 10;

  // CLOCKS
  reg clk = 0;
  reg host_clk = 0;
  integer cycle = 0;

  initial begin
    forever begin
      #0.472 clk = 1;
      #0.471 clk = 0;
    end
  end

  initial begin
    #0.377;
    forever #0.625 host_clk = ~host_clk;
  end

  // PINS
  reg          rst_n = 1;
  reg          host_rst_n = 1;
  reg          pwr_iso_en = 0;
  reg          pwr_sw_rst_n = 1;
  reg          tap_valid [0:1];
  reg          tap_sop [0:1];
  reg          tap_eop [0:1];
  reg  [255:0] tap_data [0:1];
  reg  [63:0]  tap_meta [0:1];
  wire         dec_valid [0:1];
  wire         dec_sample [0:1];
  wire         mir0_valid;
  wire         mir0_sop;
  wire         mir0_eop;
  wire [255:0] mir0_data;
  wire         mir1_valid;
  wire         mir1_sop;
  wire         mir1_eop;
  wire [255:0] mir1_data;
  wire         mir2_valid;
  wire         mir2_sop;
  wire         mir2_eop;
  wire [255:0] mir2_data;
  wire         punt_valid;
  wire         punt_sop;
  wire         punt_eop;
  wire [255:0] punt_data;
  wire [21:0]  scan_out;

  initial begin
    tap_valid[0] = 0;
    tap_sop[0] = 0;
    tap_eop[0] = 0;
    tap_data[0] = 0;
    tap_meta[0] = 0;
    tap_valid[1] = 0;
    tap_sop[1] = 0;
    tap_eop[1] = 0;
    tap_data[1] = 0;
    tap_meta[1] = 0;
  end

  izoard_mre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .pwr_iso_en      (pwr_iso_en),
    .pwr_sw_rst_n    (pwr_sw_rst_n),
    .tap0_valid      (tap_valid[0]),
    .tap0_sop        (tap_sop[0]),
    .tap0_eop        (tap_eop[0]),
    .tap0_data       (tap_data[0]),
    .tap0_meta       (tap_meta[0]),
    .tap0_dec_valid  (dec_valid[0]),
    .tap0_dec_sample (dec_sample[0]),
    .tap1_valid      (tap_valid[1]),
    .tap1_sop        (tap_sop[1]),
    .tap1_eop        (tap_eop[1]),
    .tap1_data       (tap_data[1]),
    .tap1_meta       (tap_meta[1]),
    .tap1_dec_valid  (dec_valid[1]),
    .tap1_dec_sample (dec_sample[1]),
    .mir0_valid      (mir0_valid),
    .mir0_sop        (mir0_sop),
    .mir0_eop        (mir0_eop),
    .mir0_data       (mir0_data),
    .mir0_ready      (1'b1),
    .mir1_valid      (mir1_valid),
    .mir1_sop        (mir1_sop),
    .mir1_eop        (mir1_eop),
    .mir1_data       (mir1_data),
    .mir1_ready      (1'b1),
    .mir2_valid      (mir2_valid),
    .mir2_sop        (mir2_sop),
    .mir2_eop        (mir2_eop),
    .mir2_data       (mir2_data),
    .mir2_ready      (1'b1),
    .punt_valid      (punt_valid),
    .punt_sop        (punt_sop),
    .punt_eop        (punt_eop),
    .punt_data       (punt_data),
    .punt_ready      (1'b1),
    .scan_en         (1'b0),
    .scan_in         (22'd0),
    .scan_out        (scan_out)
  );

  // SESSION MODEL
  // Rows, seeds and the LFSR follow the interface specification, from the configuration writes alone.
  reg         row_enable [0:31];
  reg  [31:0] row_threshold [0:31];
  reg  [3:0]  row_mask [0:31];
  reg  [31:0] lfsr [0:1];
  reg         lfsr_known [0:1];
  reg         write_pending = 0;
  integer     write_cycle;
  reg  [15:0] write_address;
  reg  [63:0] write_value;
  integer     s;

  initial begin
    for (s = 0; s < 32; s = s + 1) begin
      row_enable[s] = 0;
      row_threshold[s] = 0;
      row_mask[s] = 0;
    end
    lfsr_known[0] = 0;
    lfsr_known[1] = 0;
  end

  function [31:0] advance(input [31:0] state);
    integer step;
    begin
      advance = state;
      for (step = 0; step < 32; step = step + 1)
        advance = {advance[30:0], advance[31] ^ advance[21] ^ advance[1] ^ advance[0]};
    end
  endfunction

  // A write whose sop is in cycle t is seen by heads from cycle t+2, and a seed is the state in cycle t+3.
  always @(posedge clk) begin
    cycle = cycle + 1;
    lfsr[0] = advance(lfsr[0]);
    lfsr[1] = advance(lfsr[1]);
    if (write_pending && cycle == write_cycle + 2 && write_address < 32) begin
      row_enable[write_address] = write_value[45];
      row_threshold[write_address] = write_value[44:13];
      row_mask[write_address] = write_value[12:9];
      write_pending = 0;
    end
    if (write_pending && cycle == write_cycle + 3 && (write_address == 16'h020 || write_address == 16'h021)) begin
      lfsr[write_address[0]] = write_value[31:0] == 0 ? 32'h1 : write_value[31:0];
      lfsr_known[write_address[0]] = 1;
      write_pending = 0;
    end
  end

  // DECISIONS
  // Each lane keeps eight cycles of history, which covers the four-cycle decision latency.
  reg         sop_seen [0:15];
  reg         sop_qualified [0:15];
  reg  [31:0] sop_threshold [0:15];
  reg  [31:0] lfsr_history [0:15];
  reg         checking_decisions = 0;
  reg         isolated = 0;
  integer     decisions = 0;
  integer     sampled = 0;
  integer     isolated_decisions = 0;
  integer     isolated_sampled = 0;
  integer     unpredicted = 0;
  integer     wrong_decisions = 0;
  integer     check_lane;
  integer     check_slot;
  reg         expected_sample;
  reg  [31:0] lfsr_then;

  initial
    for (check_slot = 0; check_slot < 16; check_slot = check_slot + 1)
      sop_seen[check_slot] = 0;

  always @(negedge clk) begin
    for (check_lane = 0; check_lane < 2; check_lane = check_lane + 1) begin
      lfsr_history[check_lane * 8 + cycle % 8] = lfsr_known[check_lane] ? lfsr[check_lane] : 32'bx;
      check_slot = check_lane * 8 + (cycle - 4) % 8;
      lfsr_then = lfsr_history[check_lane * 8 + (cycle - 1) % 8];
      if (checking_decisions && cycle >= 4) begin
        expected_sample = sop_seen[check_slot] && sop_qualified[check_slot] && lfsr_then < sop_threshold[check_slot];
        if (sop_seen[check_slot] && sop_qualified[check_slot] && ^lfsr_then === 1'bx)
          unpredicted = unpredicted + 1;
        else if (dec_valid[check_lane] !== sop_seen[check_slot] || dec_sample[check_lane] !== expected_sample) begin
          wrong_decisions = wrong_decisions + 1;
          if (wrong_decisions <= REPORT_LIMIT)
            $display("DECISION lane %0d cycle %0d: expected valid %b sample %b, got valid %b sample %b", check_lane,
                     cycle, sop_seen[check_slot], expected_sample, dec_valid[check_lane], dec_sample[check_lane]);
        end
        if (sop_seen[check_slot]) begin
          decisions = decisions + 1;
          sampled = sampled + expected_sample;
          if (isolated) begin
            isolated_decisions = isolated_decisions + 1;
            isolated_sampled = isolated_sampled + expected_sample;
          end
        end
      end
    end
  end

  // CLAMPS
  reg     checking_clamps = 0;
  integer clamp_samples = 0;
  integer open_clamps = 0;
  reg     [4:0] seen_open = 0;

  task check_low(input integer index, input [8*8-1:0] name, input [258:0] value);
    begin
      clamp_samples = clamp_samples + 1;
      if (value !== 0) begin
        open_clamps = open_clamps + 1;
        if (!seen_open[index]) begin
          seen_open[index] = 1;
          $display("CLAMP %0s not low at %0.3f ns, clk cycle %0d", name, $realtime, cycle);
        end
      end
    end
  endtask

  always @(negedge clk)
    if (checking_clamps) begin
      check_low(0, "mir0", {mir0_data, mir0_eop, mir0_sop, mir0_valid});
      check_low(1, "mir1", {mir1_data, mir1_eop, mir1_sop, mir1_valid});
      check_low(2, "mir2", {mir2_data, mir2_eop, mir2_sop, mir2_valid});
      check_low(3, "scan_out", scan_out[21:4]);
    end

  always @(negedge host_clk)
    if (checking_clamps)
      check_low(4, "punt", {punt_data, punt_eop, punt_sop, punt_valid});

  // RAIL OFF
  // Every output of the partition is forced unknown on its own port, which is the net the clamps read.
  task rail_off;
    begin
      force dut.u_sw.sw_ready = 1'bx;
      force dut.u_sw.mir0_valid = 1'bx;
      force dut.u_sw.mir0_sop = 1'bx;
      force dut.u_sw.mir0_eop = 1'bx;
      force dut.u_sw.mir0_data = {256{1'bx}};
      force dut.u_sw.mir1_valid = 1'bx;
      force dut.u_sw.mir1_sop = 1'bx;
      force dut.u_sw.mir1_eop = 1'bx;
      force dut.u_sw.mir1_data = {256{1'bx}};
      force dut.u_sw.mir2_valid = 1'bx;
      force dut.u_sw.mir2_sop = 1'bx;
      force dut.u_sw.mir2_eop = 1'bx;
      force dut.u_sw.mir2_data = {256{1'bx}};
      force dut.u_sw.punt_valid = 1'bx;
      force dut.u_sw.punt_sop = 1'bx;
      force dut.u_sw.punt_eop = 1'bx;
      force dut.u_sw.punt_data = {256{1'bx}};
      force dut.u_sw.scan_out = {18{1'bx}};
    end
  endtask

  // PUNT RESPONSES
  reg     status_seen = 0;
  reg     status_idle = 0;
  integer punt_words = 0;

  always @(negedge host_clk)
    if (punt_valid === 1'b1) begin
      punt_words = punt_words + 1;
      if (punt_sop === 1'b1 && punt_data[7:4] == 4'd2 && punt_data[23:16] == 8'hC5 && punt_data[39:24] == STATUS) begin
        status_seen = 1;
        status_idle = punt_data[128];
      end
    end

  // STIMULUS
  // Beats change on the falling edge, half a cycle away from the edges that capture them.
  integer random_state = 7;
  integer lane;
  integer slot;

  task next_cycle;
    begin
      @(negedge clk);
      for (lane = 0; lane < 2; lane = lane + 1) begin
        tap_valid[lane] = 0;
        tap_sop[lane] = 0;
        tap_eop[lane] = 0;
        sop_seen[lane * 8 + cycle % 8] = 0;
      end
    end
  endtask

  task put_sop(input integer lane_index, input [7:0] code, input [255:0] data);
    begin
      tap_valid[lane_index] = 1;
      tap_sop[lane_index] = 1;
      tap_eop[lane_index] = 1;
      tap_meta[lane_index] = {code, 8'd9, 16'd0, cycle};
      tap_data[lane_index] = data;
      slot = lane_index * 8 + cycle % 8;
      sop_seen[slot] = 1;
      sop_qualified[slot] = code < 32 && row_enable[code[4:0]] && row_mask[code[4:0]] != 0;
      sop_threshold[slot] = row_threshold[code[4:0]];
    end
  endtask

  task idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1)
        next_cycle;
    end
  endtask

  task command(input [3:0] op, input [7:0] tag, input [15:0] address, input [63:0] value);
    begin
      next_cycle;
      put_sop(0, CONFIG_CODE, {160'd0, value, address, tag, 4'd0, op});
      if (op == OP_WRITE) begin
        write_pending = 1;
        write_cycle = cycle;
        write_address = address;
        write_value = value;
      end
      idle(3);
    end
  endtask

  task write_session(input [4:0] row, input enable, input [31:0] threshold, input [3:0] mask);
    command(OP_WRITE, 8'h11, {11'd0, row}, {18'd0, enable, threshold, mask, 3'd0, 6'd1 + row});
  endtask

  // One-beat heads on both lanes, about one cycle in three, with codes that cover every case of the decision.
  task traffic(input integer cycles);
    integer i;
    reg [7:0] codes [0:9];
    begin
      codes[0] = 1;
      codes[1] = 2;
      codes[2] = 3;
      codes[3] = 4;
      codes[4] = 5;
      codes[5] = 6;
      codes[6] = 7;
      codes[7] = 40;
      codes[8] = 2;
      codes[9] = CONFIG_CODE;
      for (i = 0; i < cycles; i = i + 1) begin
        next_cycle;
        for (lane = 0; lane < 2; lane = lane + 1)
          if ($unsigned($random(random_state)) % 3 == 0)
            put_sop(lane, codes[$unsigned($random(random_state)) % (lane == 0 ? 9 : 10)], {8{$random(random_state)}});
      end
    end
  endtask

  integer reads;

  initial begin
    #0.2;
    rst_n = 0;
    host_rst_n = 0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    #0.1;
    rst_n = 1;
    host_rst_n = 1;
    idle(24);
    checking_decisions = 1;

    // CONFIGURATION
    command(OP_WRITE, 8'h21, 16'h020, 64'h12345678);
    command(OP_WRITE, 8'h22, 16'h021, 64'h0BADCAFE);
    write_session(1, 1, 32'h80000000, 4'b0001);
    write_session(2, 1, 32'h40000000, 4'b0110);
    write_session(3, 1, 32'hFFFFFFFF, 4'b1000);
    write_session(4, 1, 32'h80000000, 4'b0000);
    write_session(5, 0, 32'hFFFFFFFF, 4'b1111);
    write_session(6, 1, 32'h00000000, 4'b1111);

    // TRAFFIC WITH BOTH RAILS ON
    traffic(120);
    idle(300);

    // POWER-DOWN SEQUENCE
    // Software waits for the idle status. The sessions stay enabled, so that the decisions checked while the
    // partition is off still sample.
    reads = 0;
    while (!(status_seen && status_idle) && reads < IDLE_READS) begin
      status_seen = 0;
      command(OP_READ, 8'hC5, STATUS, 64'd0);
      idle(60);
      reads = reads + 1;
    end
    $display("IDLE %b after %0d status reads", status_seen && status_idle, reads);

    @(negedge clk);
    pwr_iso_en = 1;
    idle(4);
    pwr_sw_rst_n = 0;
    idle(4);
    rail_off;
    isolated = 1;
    checking_clamps = 1;
    $display("ISOLATED from clk cycle %0d", cycle);

    // TRAFFIC WITH THE PARTITION OFF
    // Configuration still reaches the always-on rows and seeds, and a read is lost.
    traffic(150);
    write_session(1, 1, 32'hC0000000, 4'b0001);
    command(OP_WRITE, 8'h23, 16'h021, 64'd0);
    write_session(2, 0, 32'h40000000, 4'b0110);
    command(OP_READ, 8'hC6, STATUS, 64'd0);
    traffic(150);
    idle(40);

    $display("RESULT %0d decisions (%0d sampled), %0d while isolated (%0d sampled), %0d wrong, %0d unpredicted",
             decisions, sampled, isolated_decisions, isolated_sampled, wrong_decisions, unpredicted);
    $display("CLAMPS %0d samples, %0d not low, %0d punt words seen", clamp_samples, open_clamps, punt_words);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("WATCHDOG at %0.3f ns", $realtime);
    $finish;
  end

endmodule
