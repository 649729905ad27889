// Self-checking top-level testbench of izoard_mre.
module izoard_mre_tb;
  import mre_tb_pkg::*;

  localparam int STATUS = 16'h10E;
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD_LAST = 3;
  localparam int CLOSING_CODE = 200;
  localparam longint WATCHDOG_CYCLES = 120000;

  string       test_name = "workload";
  int unsigned run_seed = 1;

  // CLOCKS
  logic   clk = 0;
  logic   host_clk = 0;
  real    clk_period = 0.943;
  real    host_period = 1.25;
  longint cycle = 0;

  initial begin
    real whole;
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    whole = $floor(clk_period * 1000.0 + 0.5) / 1000.0;
    high = $floor(whole * 500.0 + 0.5) / 1000.0;
    forever begin
      #(whole - high) clk = 1;
      #(high) clk = 0;
    end
  end

  // The host clock starts at an odd offset, set by the seed, so that its edges drift across the main clock.
  initial begin
    int unsigned phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.377 + 0.131 * (phase_seed % 5));
    forever begin
      #(host_period / 2.0) host_clk = ~host_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clock_cycle = cycle + 1;
  end

  // PINS
  // Both resets fall just after time 0, so the reset synchronizers and the host clamp enable see an edge before
  // the first clock edge. A variable initialised low gives no edge, and a netlist's flops start at any value.
  logic         rst_n = 1;
  logic         host_rst_n = 1;

  initial begin
    #(0.05);
    rst_n = 0;
    host_rst_n = 0;
  end

  logic         pwr_iso_en = 0;
  logic         pwr_sw_rst_n = 1;
  logic         tap_valid[LANES];
  logic         tap_sop[LANES];
  logic         tap_eop[LANES];
  logic [255:0] tap_data[LANES];
  logic [63:0]  tap_meta[LANES];
  logic         dec_valid[LANES];
  logic         dec_sample[LANES];
  logic         mir_valid[3];
  logic         mir_sop[3];
  logic         mir_eop[3];
  logic [255:0] mir_data[3];
  logic         mir_ready[3];
  logic         punt_valid;
  logic         punt_sop;
  logic         punt_eop;
  logic [255:0] punt_data;
  logic         punt_ready = 0;
  logic [21:0]  scan_out;

  initial begin
    foreach (tap_valid[lane]) begin
      tap_valid[lane] = 0;
      tap_sop[lane] = 0;
      tap_eop[lane] = 0;
      tap_data[lane] = '0;
      tap_meta[lane] = '0;
    end
    foreach (mir_ready[m])
      mir_ready[m] = 0;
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
    .mir0_valid      (mir_valid[0]),
    .mir0_sop        (mir_sop[0]),
    .mir0_eop        (mir_eop[0]),
    .mir0_data       (mir_data[0]),
    .mir0_ready      (mir_ready[0]),
    .mir1_valid      (mir_valid[1]),
    .mir1_sop        (mir_sop[1]),
    .mir1_eop        (mir_eop[1]),
    .mir1_data       (mir_data[1]),
    .mir1_ready      (mir_ready[1]),
    .mir2_valid      (mir_valid[2]),
    .mir2_sop        (mir_sop[2]),
    .mir2_eop        (mir_eop[2]),
    .mir2_data       (mir_data[2]),
    .mir2_ready      (mir_ready[2]),
    .punt_valid      (punt_valid),
    .punt_sop        (punt_sop),
    .punt_eop        (punt_eop),
    .punt_data       (punt_data),
    .punt_ready      (punt_ready),
    .scan_en         (1'b0),
    .scan_in         (22'd0),
    .scan_out        (scan_out)
  );

  // LANE DRIVERS
  // Every input changes on the falling edge, half a cycle away from the edges that capture it.
  bit idle_junk = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_t beat;
      beat = '0;
      if (lane_plan[lane].exists(cycle)) begin
        beat = lane_plan[lane][cycle];
        lane_plan[lane].delete(cycle);
      end else if (idle_junk) begin
        beat.sop = 1'(random32());
        beat.eop = 1'(random32());
        beat.meta = {random32(), random32()};
        beat.data = random_word();
      end
      tap_valid[lane] = beat.valid;
      tap_sop[lane] = beat.sop;
      tap_eop[lane] = beat.eop;
      tap_meta[lane] = beat.meta;
      tap_data[lane] = beat.data;
    end
  end

  // RECEIVERS
  int ready_mode[DESTINATIONS];
  int ready_percent[DESTINATIONS];

  initial
    foreach (ready_mode[d]) begin
      ready_mode[d] = READY_ON;
      ready_percent[d] = 100;
    end

  function automatic logic ready_value(int dest, logic last_word);
    case (ready_mode[dest])
      READY_ON:        return 1'b1;
      READY_OFF:       return 1'b0;
      READY_RANDOM:    return chance(ready_percent[dest]);
      READY_HOLD_LAST: return !last_word;
      default:         return 1'b1;
    endcase
  endfunction

  always @(negedge clk)
    for (int m = 0; m < 3; m++)
      mir_ready[m] = ready_value(m, mir_valid[m] && mir_eop[m]);

  always @(negedge host_clk)
    punt_ready = ready_value(PUNT, punt_valid && punt_eop);

  // CLAMP AND RESET WINDOWS
  // The bench mirrors the specified windows: mirror clamps one cycle after pwr_iso_en is registered or at
  // once with rst_n, punt clamps from the second host_clk edge after either, and channel valid low while
  // the switched domain is held in reset and for 8 cycles after.
  logic    iso_seen = 0;
  logic    sw_rst_seen = 1;
  int      sw_hold_age = 0;
  int      sw_release_age = 100;
  logic    mir_valid_low = 0;
  int      sw_aborts = 0;
  int      host_aborts = 0;
  realtime iso_rise_time = 0;
  realtime rst_fall_time = 0;
  int      iso_host_edges = 0;
  int      rst_host_edges = 0;
  int      hold_host_edges = 0;
  logic    punt_clamped = 0;
  logic    punt_valid_low = 0;
  logic    punt_grace = 0;
  logic    mir_in_packet[3];
  logic    punt_in_packet;

  always @(posedge clk) begin
    iso_seen <= pwr_iso_en;
    sw_rst_seen <= pwr_sw_rst_n;
    if (pwr_iso_en && !iso_seen)
      iso_rise_time = $realtime;
  end

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge host_clk) begin
    if (iso_seen && $realtime > iso_rise_time)
      iso_host_edges++;
    else if (!iso_seen)
      iso_host_edges = 0;
    if (!rst_n && $realtime > rst_fall_time)
      rst_host_edges++;
    else if (rst_n)
      rst_host_edges = 0;
    if (mir_valid_low)
      hold_host_edges++;
    else
      hold_host_edges = 0;
    punt_clamped <= iso_host_edges >= 2 || rst_host_edges >= 2;
    punt_valid_low <= hold_host_edges >= 3;
    punt_grace <= !rst_n && rst_host_edges < 2;
  end

  // The mirror channels are judged from the second clock edge, because their clamp enables are cleared by the
  // main reset synchronizer's output. From a random start that output can be low already and never falls, and the
  // enables then clear only at the first edge.
  for (genvar m = 0; m < 3; m++) begin : mirror_checks
    mre_channel_monitor monitor (
      .clk          (clk),
      .channel      (m),
      .valid        (mir_valid[m]),
      .sop          (mir_sop[m]),
      .eop          (mir_eop[m]),
      .data         (mir_data[m]),
      .ready        (mir_ready[m]),
      .force_zero   (iso_seen || !rst_n),
      .valid_low    (mir_valid_low),
      .settled      (cycle > 0),
      .abort_count  (sw_aborts),
      .old_epoch_ok (1'b0),
      .in_packet    (mir_in_packet[m])
    );
  end

  mre_channel_monitor punt_check (
    .clk          (host_clk),
    .channel      (PUNT),
    .valid        (punt_valid),
    .sop          (punt_sop),
    .eop          (punt_eop),
    .data         (punt_data),
    .ready        (punt_ready),
    .force_zero   (punt_clamped || !host_rst_n),
    .valid_low    (punt_valid_low),
    .settled      (1'b1),
    .abort_count  (sw_aborts + host_aborts),
    .old_epoch_ok (punt_grace),
    .in_packet    (punt_in_packet)
  );

  // REFERENCE MODEL
  logic        reset_stage1 = 0;
  logic        reset_stage2 = 0;
  logic [45:0] row_value[32];
  bit          row_known[32];
  bit          row_enable[32];
  logic [31:0] seed_value[LANES];
  logic [31:0] lfsr_state[LANES];
  logic [31:0] lfsr_during[LANES][16];
  int          counter_seen[LANES];
  int          counter_sampled[LANES];
  int          counter_protocol[LANES];
  int          counter_config_errors = 0;
  Head         open_head[LANES];
  bit          lane_open[LANES];
  Decision     decision_ring[LANES][8];
  longint      lenient_cycle = -1;
  longint      sw_clear_cycle = 0;
  longint      host_clear_cycle = 0;
  int          mark_id = 0;
  int          switched_mark_id = 0;

  typedef struct packed {
    longint      due;
    logic        seed;
    logic [4:0]  index;
    logic [63:0] data;
  } write_t;
  write_t pending_writes[$];

  function automatic logic [31:0] reset_seed(int lane);
    return lane == 0 ? 32'h1 : 32'h2;
  endfunction

  function automatic void clear_model();
    foreach (row_known[s]) begin
      row_known[s] = 0;
      row_enable[s] = 0;
      row_value[s] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      seed_value[lane] = reset_seed(lane);
      lfsr_state[lane] = reset_seed(lane);
      counter_seen[lane] = 0;
      counter_sampled[lane] = 0;
      counter_protocol[lane] = 0;
      open_head[lane] = null;
      lane_open[lane] = 0;
      for (int slot = 0; slot < 8; slot++)
        if (decision_ring[lane][slot] != null && decision_ring[lane][slot].sop_cycle + 4 != lenient_cycle)
          decision_ring[lane][slot] = null;
    end
    counter_config_errors = 0;
    pending_writes.delete();
  endfunction

  initial begin
    reset_lane_order();
    foreach (copies_delivered[d]) begin
      copies_delivered[d] = 0;
      cut_packets[d] = 0;
    end
    foreach (lost_reads[cause])
      lost_reads[cause] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 8; slot++)
        decision_ring[lane][slot] = null;
    clear_model();
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_stage1 <= 0;
      reset_stage2 <= 0;
    end else begin
      reset_stage1 <= 1;
      reset_stage2 <= reset_stage1;
    end

  function automatic bit fully_delivered(Head head);
    for (int d = 0; d < DESTINATIONS; d++)
      if (head.mask[d] && !head.delivered[d])
        return 0;
    return 1;
  endfunction

  // Heads and reads still in flight when a reset or isolation begins may be lost without a count.
  function automatic void release_in_flight(bit punt_only);
    for (int id = mark_id; id < heads.size(); id++) begin
      Head head = heads[id];
      if (head.decided && (!head.sampled || fully_delivered(head)))
        continue;
      if (!punt_only)
        head.exempt = 1;
      else if (!head.decided || (head.mask[PUNT] && !head.delivered[PUNT]))
        head.punt_exempt = 1;
    end
    foreach (pending_responses[index])
      if (!pending_responses[index].may_drop) begin
        pending_responses[index].may_drop = 1;
        pending_responses[index].drop_cause = punt_only ? CAUSE_HOST : CAUSE_RESET;
      end
  endfunction

  // COUNTER MARKS
  longint counter_base[int];
  bit     host_reset_seen = 0;
  bit     domain_reset_seen = 0;

  function automatic void zero_bases(int from_address);
    foreach (counter_base[address])
      if (address >= from_address)
        counter_base[address] = 0;
  endfunction

  always @(negedge rst_n) begin
    lenient_cycle = cycle;
    epoch++;
    release_in_flight(0);
    sw_aborts++;
    clear_model();
    mark_id = heads.size();
    switched_mark_id = heads.size();
    zero_bases(0);
    domain_reset_seen = 1;
  end

  always @(negedge host_rst_n) begin
    host_aborts++;
    release_in_flight(1);
    host_reset_seen = 1;
  end

  // REGISTER EXPECTATIONS
  function automatic bit is_mapped(int address);
    if (address < 16'h022)
      return 1;
    if (address >= 16'h030 && address <= 16'h038)
      return 1;
    if (address >= 16'h100 && address <= 16'h10E)
      return address != 16'h103 && address != 16'h107;
    return 0;
  endfunction

  function automatic void expect_register(Response response, int address);
    response.care = '1;
    response.expected = '0;
    if (!is_mapped(address)) begin
      response.unmapped = 1;
    end else if (address < 32) begin
      response.expected = 64'({row_enable[address], row_value[address][44:0]});
      if (!row_known[address])
        response.care = ~64'h1FFF_FFFF_FFFF;
    end else if (address < 16'h030) begin
      response.expected = 64'(seed_value[address - 32]);
      foreach (pending_writes[index])
        if (pending_writes[index].seed && pending_writes[index].index == 5'(address - 32))
          response.care = '0;
    end else if (address < 16'h100) begin
      int lane = (address - 16'h030) / 4;
      int offset = (address - 16'h030) % 4;
      response.care = 64'hFFFF_FFFF_0000_0000;
      if (address == 16'h038)
        response.model_value = counter_config_errors;
      else if (offset == 0)
        response.model_value = counter_seen[lane];
      else if (offset == 1)
        response.model_value = counter_sampled[lane];
      else if (offset == 3)
        response.model_value = counter_protocol[lane];
      if (address == 16'h038 || offset != 2) begin
        response.ranged = 1;
        response.low = response.model_value - 3;
        response.high = response.model_value + 3;
      end
    end else if (address == STATUS) begin
      response.care = ~64'hFF01;
    end else begin
      response.care = 64'hFFFF_FFFF_0000_0000;
    end
  endfunction

  // MODEL STEP
  bit     switched_blocked = 1;
  bit     held_reads = 0;
  int     condition_age = 0;
  bit     condition_pins_before = 0;
  bit     hold_was_long = 0;

  function automatic bit switched_uncertain();
    return switched_blocked || cycle <= sw_clear_cycle + 16;
  endfunction

  function automatic bit punt_uncertain();
    return !host_rst_n || cycle <= host_clear_cycle + 40;
  endfunction

  function automatic void mark_end(Head head);
    head.ended = 1;
    head.end_time = $realtime;
  endfunction

  function automatic void end_head(int lane);
    if (open_head[lane] != null) begin
      open_head[lane].open = 0;
      if (!open_head[lane].ended)
        mark_end(open_head[lane]);
    end
    open_head[lane] = null;
    lane_open[lane] = 0;
  endfunction

  function automatic void decode_command(logic [255:0] data);
    int          op = int'(data[3:0]);
    int          tag = int'(data[15:8]);
    int          address = int'(data[31:16]);
    logic [63:0] value = data[95:32];
    Response     response;

    if (op == 1) begin
      if (address < 32)
        pending_writes.push_back('{cycle + 2, 1'b0, 5'(address), value});
      else if (address == 32 || address == 33)
        pending_writes.push_back('{cycle + 2, 1'b1, 5'(address - 32), value});
      else
        counter_config_errors++;
    end else if (op == 2) begin
      response = new();
      response.tag = tag;
      response.address = address;
      response.issue_cycle = cycle;
      expect_register(response, address);
      if (switched_uncertain()) begin
        response.may_drop = 1;
        response.drop_cause = CAUSE_SWITCHED;
        response.must_drop = switched_blocked && condition_age >= 2;
      end else if (punt_uncertain()) begin
        response.may_drop = 1;
        response.drop_cause = CAUSE_HOST;
      end else if (held_reads) begin
        response.may_drop = 1;
        response.drop_cause = CAUSE_HELD;
      end
      pending_responses.push_back(response);
      response_by_tag[tag] = response;
    end else begin
      counter_config_errors++;
    end
  endfunction

  function automatic void capture(int lane);
    Head     head;
    Decision decision;
    int      code;

    if (!tap_valid[lane])
      return;
    if (!tap_sop[lane]) begin
      if (!lane_open[lane]) begin
        counter_protocol[lane]++;
        return;
      end
      head = open_head[lane];
      if (head != null && !head.ended) begin
        head.beats.push_back(tap_data[lane]);
        if (head.beats.size() >= head.length)
          mark_end(head);
      end
      if (tap_eop[lane])
        end_head(lane);
      return;
    end

    counter_seen[lane]++;
    if (lane_open[lane]) begin
      counter_protocol[lane]++;
      end_head(lane);
    end
    code = int'(tap_meta[lane][63:56]);
    decision = new();
    decision.sop_cycle = cycle;
    decision.code = code;
    if (code < 32) begin
      decision.enabled = row_enable[code];
      decision.threshold = row_value[code][44:13];
      decision.mask = row_value[code][12:9];
    end
    lane_open[lane] = 1;

    if (lane == 0 && code == 8'hFF) begin
      decode_command(tap_data[lane]);
    end else begin
      head = new();
      head.id = heads.size();
      head.lane = lane;
      head.code = code;
      head.sop_cycle = cycle;
      head.meta = tap_meta[lane];
      head.mask = decision.mask;
      if (code < 32 && row_known[code]) begin
        head.tag = row_value[code][5:0];
        head.length = int'(row_value[code][8:6]) + 1;
      end
      head.epoch = epoch;
      head.exempt = switched_uncertain();
      head.doomed = switched_blocked && condition_age >= 2;
      head.punt_exempt = punt_uncertain();
      head.beats.push_back(tap_data[lane]);
      if (head.beats.size() >= head.length)
        mark_end(head);
      heads.push_back(head);
      head_by_stamp[longint'(tap_meta[lane][47:0])] = head.id;
      open_head[lane] = head;
      decision.head = head;
    end
    decision_ring[lane][(cycle + 4) % 8] = decision;
    if (tap_eop[lane])
      end_head(lane);
  endfunction

  function automatic void check_decision(int lane);
    int      slot = int'(cycle % 8);
    Decision decision = decision_ring[lane][slot];
    bit      expected;

    if (decision == null || decision.sop_cycle + 4 != cycle) begin
      decision_ring[lane][slot] = null;
      if (cycle > 0 && (dec_valid[lane] !== 1'b0 || dec_sample[lane] !== 1'b0))
        report_error($sformatf("lane %0d decision valid %0b sample %0b without a sop four cycles earlier", lane,
                               dec_valid[lane], dec_sample[lane]));
      return;
    end

    decision_ring[lane][slot] = null;
    expected = decision.code < 32 && decision.enabled && decision.mask != 0 &&
               lfsr_during[lane][(cycle - 1) % 16] < decision.threshold;
    // A decision due in the cycle where rst_n falls may show or not, and belongs to the counts before the reset.
    if (cycle == lenient_cycle) begin
      if (dec_valid[lane] === 1'b1 && dec_sample[lane] !== expected)
        report_error($sformatf("lane %0d decision for the sop of cycle %0d: sample %0b, expected %0b", lane,
                               decision.sop_cycle, dec_sample[lane], expected));
      return;
    end
    if (dec_valid[lane] !== 1'b1 || dec_sample[lane] !== expected)
      report_error($sformatf("lane %0d decision for the sop of cycle %0d: valid %0b sample %0b, expected 1 %0b",
                             lane, decision.sop_cycle, dec_valid[lane], dec_sample[lane], expected));
    if (decision.head != null) begin
      decision.head.decided = 1;
      decision.head.sampled = expected;
    end
    if (expected)
      counter_sampled[lane]++;
  endfunction

  always @(posedge clk) begin : model
    bit          in_reset;
    bit          condition_pins;
    bit          held_condition;
    bit          seed_load[LANES];
    logic [31:0] seed_loaded[LANES];

    current_cycle = cycle;
    in_reset = !reset_stage2;

    // SWITCHED DOMAIN CONDITIONS
    condition_pins = !pwr_sw_rst_n || pwr_iso_en;
    if (condition_pins && !condition_pins_before) begin
      release_in_flight(0);
      sw_aborts++;
      switched_mark_id = heads.size();
      zero_bases(16'h100);
      domain_reset_seen = 1;
    end
    condition_pins_before = condition_pins;
    switched_blocked = condition_pins || in_reset || !rst_n;
    if (switched_blocked) begin
      sw_clear_cycle = cycle;
      condition_age++;
    end else begin
      condition_age = 0;
    end
    if (!host_rst_n)
      host_clear_cycle = cycle;

    held_condition = !sw_rst_seen || iso_seen || in_reset;
    if (held_condition) begin
      sw_hold_age++;
      sw_release_age = 0;
      if (sw_hold_age >= 4)
        hold_was_long = 1;
    end else begin
      sw_hold_age = 0;
      sw_release_age++;
    end
    mir_valid_low <= (held_condition && sw_hold_age >= 4) || (!held_condition && hold_was_long && sw_release_age <= 8);
    if (!held_condition && sw_release_age > 8)
      hold_was_long = 0;

    // DECISIONS
    for (int lane = 0; lane < LANES; lane++) begin
      lfsr_during[lane][cycle % 16] = lfsr_state[lane];
      seed_load[lane] = 0;
      seed_loaded[lane] = '0;
      check_decision(lane);
    end

    if (!in_reset) begin
      // CONFIGURATION WRITES COMPLETING
      while (pending_writes.size() > 0 && pending_writes[0].due <= cycle) begin
        write_t write;
        write = pending_writes.pop_front();
        if (write.seed) begin
          seed_value[write.index] = write.data[31:0];
          seed_load[write.index] = 1;
          seed_loaded[write.index] = write.data[31:0] == 0 ? 32'h1 : write.data[31:0];
        end else begin
          row_value[write.index] = write.data[45:0];
          row_known[write.index] = 1;
          row_enable[write.index] = write.data[45];
        end
      end

      // TAP BEATS
      for (int lane = 0; lane < LANES; lane++)
        capture(lane);
    end

    // LFSR STEP
    for (int lane = 0; lane < LANES; lane++)
      if (in_reset || !rst_n)
        lfsr_state[lane] = reset_seed(lane);
      else if (seed_load[lane])
        lfsr_state[lane] = seed_loaded[lane];
      else
        lfsr_state[lane] = lfsr_next(lfsr_state[lane]);
  end

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_lanes_idle();
    wait_until(lane_next[0] + 2);
    wait_until(lane_next[1] + 2);
  endtask

  task automatic wait_response(int tag, longint at, output Response response);
    wait_until(at + 1);
    @(posedge clk);
    response = null;
    if (!response_by_tag.exists(tag) || response_by_tag[tag].issue_cycle != at)
      return;
    response = response_by_tag[tag];
    for (int waited = 0; !response.done; waited++) begin
      if (waited > 4000) begin
        report_error($sformatf("no response to the read of 0x%03h with tag %0d", response.address, tag));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic do_read(int address, output logic [63:0] value, output bit lost, output Response response);
    int     tag;
    longint at = put_command(0, 2, address, '0, tag);
    wait_response(tag, at, response);
    value = '0;
    lost = 1;
    if (response != null && !response.lost) begin
      value = response.data;
      lost = 0;
    end
  endtask

  // SERVICES
  // Register reads and checkpoints each run in one process of their own and are requested from the tests,
  // so that the simulator builds their code once instead of at every call.
  bit          read_request = 0;
  int          read_address = 0;
  logic [63:0] read_data = '0;
  bit          read_lost = 0;
  Response     read_handle = null;

  initial
    forever begin
      wait (read_request);
      do_read(read_address, read_data, read_lost, read_handle);
      read_request = 0;
    end

  task automatic cfg_read(int address, output logic [63:0] value, output bit lost);
    read_address = address;
    read_request = 1;
    wait (!read_request);
    value = read_data;
    lost = read_lost;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : traffic_generators
    initial
      forever begin
        @(negedge clk);
        if (traffic_on[lane] && traffic_codes[lane].size() > 0 && lane_next[lane] < cycle + 24)
          traffic_step(lane);
      end
  end

  task automatic stop_traffic();
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    @(negedge clk);
    #(0.05);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_left_open[lane]) begin
        void'(put_head(lane, 0, CLOSING_CODE, 1));
        lane_left_open[lane] = 0;
      end
    wait_lanes_idle();
  endtask

  // CHECKPOINT
  task automatic wait_idle(string label);
    logic [63:0] status;
    bit          lost;
    for (int poll = 0; poll < 80; poll++) begin
      cfg_read(STATUS, status, lost);
      if (!lost && status[0] && status[15:8] == 8'd128)
        return;
      settle(40);
    end
    report_error($sformatf("%s: engine never idle with every slot free, status %04h", label, status[15:0]));
  endtask

  task automatic do_checkpoint(string label);
    int      addresses[$];
    longint  value[int];
    Response response[int];
    int      dropped[LANES];
    int      doomed[LANES];
    int      uncertain[LANES];
    int      low_copies[DESTINATIONS];
    int      high_copies[DESTINATIONS];
    int      lost_punt;

    wait_lanes_idle();
    wait_idle(label);

    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 4; offset++)
        addresses.push_back(16'h030 + 4 * lane + offset);
    addresses.push_back(16'h038);
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 3; offset++)
        addresses.push_back(16'h100 + 4 * lane + offset);
    for (int address = 16'h108; address <= 16'h10D; address++)
      addresses.push_back(address);
    foreach (addresses[index]) begin
      longint      read_value = -1;
      logic [63:0] data;
      bit          lost;
      Response     read_response;
      do_read(addresses[index], data, lost, read_response);
      if (lost)
        report_error($sformatf("%s: read of counter 0x%03h lost", label, addresses[index]));
      else
        read_value = longint'(data[31:0]);
      value[addresses[index]] = read_value;
      response[addresses[index]] = read_response;
      if (!counter_base.exists(addresses[index]))
        counter_base[addresses[index]] = 0;
      counter_delta[addresses[index]] = (read_value - counter_base[addresses[index]]) & 64'hFFFF_FFFF;
    end

    // ALWAYS-ON COUNTERS AGAINST THE MODEL
    for (int lane = 0; lane < LANES; lane++) begin
      int seen = 16'h030 + 4 * lane;
      if (response[seen] != null && value[seen] != response[seen].model_value &&
          !(lane == 0 && value[seen] == response[seen].model_value - 1))
        report_error($sformatf("%s: lane %0d heads seen %0d, expected %0d", label, lane, value[seen],
                               response[seen].model_value));
      for (int offset = 1; offset < 4; offset += 2)
        if (response[seen + offset] != null && value[seen + offset] != response[seen + offset].model_value)
          report_error($sformatf("%s: register 0x%03h reads %0d, expected %0d", label, seen + offset,
                                 value[seen + offset], response[seen + offset].model_value));
    end
    if (response[16'h038] != null && value[16'h038] != response[16'h038].model_value)
      report_error($sformatf("%s: configuration errors %0d, expected %0d", label, value[16'h038],
                             response[16'h038].model_value));

    // EVERY SAMPLED HEAD DELIVERED OR COUNTED
    foreach (dropped[lane]) begin
      dropped[lane] = 0;
      doomed[lane] = 0;
      uncertain[lane] = 0;
    end
    foreach (low_copies[d]) begin
      low_copies[d] = 0;
      high_copies[d] = 0;
    end
    lost_punt = 0;
    for (int id = mark_id; id < heads.size(); id++) begin
      Head head = heads[id];
      if (!head.ended)
        report_error($sformatf("%s: head %0d on lane %0d never ended", label, id, head.lane));
      if (!head.sampled)
        continue;
      if (head.delivered_count() > 0) begin
        for (int d = 0; d < DESTINATIONS; d++)
          if (head.mask[d]) begin
            high_copies[d]++;
            if (!head.exempt && id >= switched_mark_id)
              low_copies[d]++;
            if (!head.delivered[d]) begin
              if (d == PUNT)
                lost_punt++;
              if (!head.exempt && !(d == PUNT && head.punt_exempt))
                report_error($sformatf("%s: head %0d reached some destinations of mask %04b but not %0d", label,
                                       id, head.mask, d));
            end
          end
      end else if (head.doomed) begin
        doomed[head.lane]++;
      end else if (head.exempt || (head.punt_exempt && head.mask == 4'b1000)) begin
        uncertain[head.lane]++;
        lost_punt += int'(head.mask[PUNT]);
        for (int d = 0; d < DESTINATIONS; d++)
          if (head.mask[d])
            high_copies[d]++;
      end else begin
        dropped[head.lane]++;
      end
    end

    // Heads met by no reset may only be counted at admission, and reads lost to a reset are counted on lane 0.
    for (int lane = 0; lane < LANES; lane++) begin
      longint unavailable = delta(16'h032 + 4 * lane);
      longint counted = delta(16'h100 + 4 * lane) + delta(16'h101 + 4 * lane) + delta(16'h102 + 4 * lane) +
                        unavailable;
      longint low = dropped[lane] + doomed[lane];
      longint high = low + uncertain[lane];
      longint reads_low = lane == 0 ? lost_certain : 0;
      longint reads_high = lane == 0 ? lost_reads[CAUSE_SWITCHED] : 0;
      if (counted < low + reads_low || counted > high + reads_high)
        report_error($sformatf("%s: lane %0d drop counters add to %0d, heads not delivered %0d (%0d more uncertain)",
                               label, lane, counted, low, high - low));
      if (unavailable < doomed[lane] + reads_low || unavailable > doomed[lane] + uncertain[lane] + reads_high)
        report_error($sformatf("%s: lane %0d counted %0d heads as unavailable, %0d met a reset (%0d more uncertain)",
                               label, lane, unavailable, doomed[lane], uncertain[lane]));
    end
    for (int d = 0; d < DESTINATIONS; d++)
      if (delta(16'h108 + d) < low_copies[d] || delta(16'h108 + d) > high_copies[d])
        report_error($sformatf("%s: destination %0d copies completed %0d, expected %0d to %0d", label, d,
                               delta(16'h108 + d), low_copies[d], high_copies[d]));
    if (!host_reset_seen && !domain_reset_seen && delta(16'h10C) != 0)
      report_error($sformatf("%s: %0d punt packets discarded with no reset", label, delta(16'h10C)));
    if (delta(16'h10C) > lost_punt + lost_reads[CAUSE_HOST])
      report_error($sformatf("%s: %0d punt packets discarded, only %0d went missing", label, delta(16'h10C),
                             lost_punt + lost_reads[CAUSE_HOST]));
    if (delta(16'h10D) != lost_reads[CAUSE_HELD])
      report_error($sformatf("%s: %0d reads counted as dropped while four were held, %0d were lost", label,
                             delta(16'h10D), lost_reads[CAUSE_HELD]));

    // NEW MARK
    foreach (addresses[index])
      counter_base[addresses[index]] = value[addresses[index]];
    mark_id = heads.size();
    switched_mark_id = heads.size();
    foreach (lost_reads[cause])
      lost_reads[cause] = 0;
    lost_certain = 0;
    host_reset_seen = 0;
    domain_reset_seen = 0;
  endtask

  bit    checkpoint_request = 0;
  string checkpoint_label = "";

  initial
    forever begin
      wait (checkpoint_request);
      do_checkpoint(checkpoint_label);
      checkpoint_request = 0;
    end

  task automatic checkpoint(string label);
    checkpoint_label = label;
    checkpoint_request = 1;
    wait (!checkpoint_request);
  endtask

  // BRING-UP AND RESETS
  task automatic bring_up();
    settle(6);
    @(negedge host_clk);
    #(0.2);
    host_rst_n = 1;
    @(negedge clk);
    #(0.1);
    rst_n = 1;
    settle(40);
    foreach (ready_mode[d])
      ready_mode[d] = READY_ON;
  endtask

  // Waits for a cycle in which the lane's decision port shows a sampled head, and lets rst_n fall in it. The lane
  // counts that sample in its sampled counter at the edge that ends the cycle, so the reset must drop the count:
  // the counter reads zero plus the samples decided after the release.
  task automatic assert_main_reset_on_sample(int lane);
    for (int waited = 0; waited < 400; waited++) begin
      @(negedge clk);
      if (dec_sample[lane] === 1'b1) begin
        #(0.2);
        rst_n = 0;
        return;
      end
    end
    report_error($sformatf("lane %0d showed no sampled decision in 400 cycles before the main reset", lane));
    #(0.2);
    rst_n = 0;
  endtask

  // Releases rst_n mid-cycle and returns the first cycle whose beats are captured again.
  task automatic release_main_reset(output longint first);
    @(negedge clk);
    #(0.1);
    rst_n = 1;
    first = cycle + 2;
  endtask

  function automatic void all_ready(int mode, int percent = 100);
    foreach (ready_mode[d]) begin
      ready_mode[d] = mode;
      ready_percent[d] = percent;
    end
  endfunction

  function automatic int sampled_in(longint from_cycle, longint to_cycle, int lane = -1);
    int count = 0;
    for (int id = 0; id < heads.size(); id++)
      if (heads[id].sop_cycle >= from_cycle && heads[id].sop_cycle < to_cycle && heads[id].sampled &&
          (lane < 0 || heads[id].lane == lane))
        count++;
    return count;
  endfunction

  task automatic wait_delivered(longint stamp, int dest);
    Head head;
    for (int waited = 0; waited < 1500; waited++) begin
      head = head_of(stamp);
      if (head != null && head.delivered[dest])
        return;
      @(posedge clk);
    end
    report_error($sformatf("head with stamp %0d never reached destination %0d", stamp, dest));
  endtask

  // FIRST SOP AFTER A RESET
  // Cycle free is the first with no reset condition left. On each lane below lanes, a one-beat head with its sop in
  // cycle free+8 must be counted as unavailable and one in cycle free+9 must be delivered. The unavailable counts run
  // from the last checkpoint or main reset, so no other head of those lanes may meet the reset.
  task automatic first_admitted(string label, longint free, int lanes, int code, int dest);
    longint early[LANES];
    longint late[LANES];

    for (int lane = 0; lane < lanes; lane++) begin
      early[lane] = put_head(lane, free + 8, code, 1);
      late[lane] = put_head(lane, free + 9, code, 1);
    end
    for (int lane = 0; lane < lanes; lane++)
      wait_delivered(late[lane], dest);
    checkpoint(label);

    for (int lane = 0; lane < lanes; lane++) begin
      Head first = head_of(early[lane]);
      Head second = head_of(late[lane]);
      if (first == null || second == null || first.sop_cycle != free + 8 || second.sop_cycle != free + 9) begin
        report_error($sformatf("%s: lane %0d heads not placed in cycles %0d and %0d", label, lane, free + 8,
                               free + 9));
        continue;
      end
      if (!first.sampled || !second.sampled)
        report_error($sformatf("%s: lane %0d heads not sampled", label, lane));
      if (first.delivered_count() != 0)
        report_error($sformatf("%s: lane %0d head with its sop in cycle %0d (free+8) was admitted", label, lane,
                               free + 8));
      if (!second.delivered[dest])
        report_error($sformatf("%s: lane %0d head with its sop in cycle %0d (free+9) was not delivered", label, lane,
                               free + 9));
      if (delta(16'h032 + 4 * lane) != 1)
        report_error($sformatf("%s: lane %0d counted %0d heads as unavailable, expected 1", label, lane,
                               delta(16'h032 + 4 * lane)));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    localparam int WARM_HEADS = 84;
    localparam int WINDOW_HEADS = 1000;
    longint start;
    longint window_start;
    longint window_end;
    longint beats = 0;
    longint drops = 0;

    void'(write_session(1, 1, 32'hFFFF_FFFF, 4'b0011, 8, 11));
    void'(write_session(2, 1, 32'hFFFF_FFFF, 4'b1100, 8, 22));
    settle(10);
    start = cycle + 10;
    for (int k = 0; k < WARM_HEADS + WINDOW_HEADS + 4; k++) begin
      void'(put_head(0, start + 12 * k, 1, 8));
      void'(put_head(1, start + 12 * k, 2, 8));
    end
    window_start = start + 12 * WARM_HEADS;
    window_end = window_start + 12 * WINDOW_HEADS;
    late_margin = 12 * clk_period;
    wait_until(window_start);
    gap_check = 1;
    wait_until(window_end);
    gap_check = 0;
    checkpoint("workload");

    // BUFFER BEATS
    // Each head in the window is credited with its beats written and the data beats of every copy sent.
    for (int id = 0; id < heads.size(); id++)
      if (heads[id].sop_cycle >= window_start && heads[id].sop_cycle < window_end && heads[id].sampled &&
          heads[id].delivered_count() > 0)
        beats += heads[id].beats.size() * (1 + heads[id].delivered_count());
    for (int lane = 0; lane < LANES; lane++)
      drops += delta(16'h100 + 4 * lane) + delta(16'h101 + 4 * lane) + delta(16'h102 + 4 * lane) +
               delta(16'h032 + 4 * lane);
    $display("FIGURE buffer_beats_per_kcycle %0d", beats * 1000 / (window_end - window_start));
    $display("FIGURE workload_drops %0d", drops);
    $display("punt gaps between packets in the window: %0d, %0d of them behind a late copy", punt_gaps,
             punt_gaps_loaded);
    if (drops != 0)
      report_error($sformatf("%0d heads dropped at the design load", drops));

    // COPY LATENCY
    // A channel that falls behind shows as latency growing across the window before any head drops.
    for (int d = 0; d < DESTINATIONS; d++) begin
      realtime latency[$];
      realtime first = 0;
      realtime last = 0;
      for (int id = 0; id < heads.size(); id++)
        if (heads[id].sop_cycle >= window_start && heads[id].sop_cycle < window_end && heads[id].delivered[d])
          latency.push_back(heads[id].delivered_time[d] - heads[id].end_time);
      if (latency.size() < 200) begin
        report_error($sformatf("destination %0d carried only %0d copies in the window", d, latency.size()));
        continue;
      end
      for (int index = 0; index < 100; index++) begin
        first += latency[index] / 100.0;
        last += latency[latency.size() - 100 + index] / 100.0;
      end
      if (last - first > 12 * clk_period)
        report_error($sformatf("destination %0d latency grew from %0.2f ns to %0.2f ns", d, first, last));
    end
  endtask

  // MAIN RESET
  task automatic test_main_reset();
    longint first;
    longint stamp;

    void'(write_session(3, 1, 32'hFFFF_FFFF, 4'b1001, 8, 3));
    void'(write_session(4, 1, 32'h8000_0000, 4'b0110, 6, 4));
    void'(write_session(5, 1, 32'hFFFF_FFFF, 4'b0100, 3, 5));
    set_traffic(0, '{3, 5}, 1, 10, 0, 6, 10);
    set_traffic(1, '{4, 5}, 1, 10, 0, 6, 10);
    all_ready(READY_RANDOM, 85);
    traffic_on = '{1, 1};
    settle(700);

    // The second reset comes while stalled channels hold full queues.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        all_ready(READY_OFF);
        settle(200);
      end

      // Planned beats and a session write run on through the reset and are ignored there. The reset falls in a
      // cycle with a sampled decision on lane 0 in the first round and on lane 1 in the second.
      assert_main_reset_on_sample(round);
      traffic_on = '{0, 0};
      lane_left_open = '{0, 0};
      void'(write_session(6, 1, 32'hFFFF_FFFF, 4'b0001, 8, 6, cycle + 30));
      settle(60);
      release_main_reset(first);
      all_ready(READY_RANDOM, 85);

      // FIRST CYCLE AFTER RESET
      // Sessions 3 and 4 were enabled before the reset and must now read as disabled.
      void'(put_head(0, first, 3, 1));
      stamp = put_head(1, first, 4, 2);
      void'(write_session(4, 1, 32'hFFFF_FFFF, 4'b0010, 8, 4, first + 1));
      void'(put_head(1, first + 3, 4, 4));
      void'(put_head(1, 0, 6, 2));
      first_admitted($sformatf("first sop after main reset %0d", round), first, 1, 4, 1);
      settle(30);
      if (head_of(stamp) == null || !head_of(stamp).decided || head_of(stamp).sampled)
        report_error("head in the first cycle after main reset was not decided as unsampled");

      void'(write_session(3, 1, 32'hFFFF_FFFF, 4'b1001, 8, 3));
      void'(write_session(5, 1, 32'hFFFF_FFFF, 4'b0100, 3, 5));
      traffic_on = '{1, 1};
      settle(700);
    end
    stop_traffic();
    all_ready(READY_ON);
    checkpoint("main reset");
  endtask

  // HOST RESET
  // The first host reset comes in mid-packet, the second while the host has let the punt FIFO fill, and
  // the others at random phases for one to three host cycles.
  task automatic test_host_reset();
    int          tag;
    int          delivered_before;
    logic [63:0] value;
    bit          lost;

    void'(write_session(6, 1, 32'hFFFF_FFFF, 4'b1001, 8, 6));
    void'(write_session(7, 1, 32'hFFFF_FFFF, 4'b1010, 5, 7));
    void'(write_session(8, 1, 32'hC000_0000, 4'b1100, 3, 8));
    set_traffic(0, '{6, 8}, 2, 9, 8, 20, 5);
    set_traffic(1, '{7, 8}, 2, 9, 8, 20, 5);
    traffic_on = '{1, 1};
    settle(500);

    for (int round = 0; round < 6; round++) begin
      if (round == 0) begin
        for (int waited = 0; waited < 2000 && !punt_in_packet; waited++)
          @(posedge host_clk);
        if (!punt_in_packet)
          report_error("punt never seen in mid-packet");
      end else if (round == 1) begin
        ready_mode[PUNT] = READY_OFF;
        settle(120);
      end else begin
        repeat (random_range(1, 40)) @(posedge host_clk);
      end
      @(negedge host_clk);
      #(0.1 + 0.05 * random_range(0, 8));
      host_rst_n = 0;
      repeat (round < 2 ? 8 : random_range(1, 3)) @(posedge host_clk);
      @(negedge host_clk);
      #(0.2);
      host_rst_n = 1;
      ready_mode[PUNT] = READY_ON;
      delivered_before = copies_delivered[PUNT];
      void'(put_command(0, 2, 16'h020, '0, tag));
      settle(round < 2 ? 900 : 400);
      if (copies_delivered[PUNT] - delivered_before < 10)
        report_error($sformatf("only %0d punt copies after the host reset", copies_delivered[PUNT] - delivered_before));
    end
    stop_traffic();
    checkpoint("host reset");
    cfg_read(16'h021, value, lost);
    if (lost || value != 64'h2)
      report_error("seed of lane 1 not read back after the host reset");

    reads_before_host_release();
    reads_behind_punt_packets();
    short_host_resets();
  endtask

  // READS JUST BEFORE A HOST RELEASE
  // A read whose sop is in cycle c is lost when host_rst_n is still low at the edge that ends cycle c+1. The
  // release falls up to 0.4 ns after that edge and the trials start at random times, so the host_clk edges that
  // release the punt side land at many phases.
  task automatic reads_before_host_release();
    int          tag;
    longint      read_at;
    logic [63:0] value;
    bit          lost;
    Response     response;

    for (int trial = 0; trial < 24; trial++) begin
      // Host reset around one read
      settle(random_range(5, 30));
      @(negedge host_clk);
      #(0.1 + 0.05 * random_range(0, 8));
      host_rst_n = 0;
      repeat (3) @(posedge host_clk);
      read_at = put_command(cycle + 10, 2, 16'h020, '0, tag);
      wait (cycle == read_at + 2);
      #(0.02 + 0.02 * random_range(0, 19));
      host_rst_n = 1;
      response = response_by_tag[tag];

      // Flush with a later read
      settle(60);
      cfg_read(16'h021, value, lost);
      if (lost)
        report_error("read after the host reset lost");
      if (response.done && !response.lost)
        report_error($sformatf("read with its sop in cycle %0d answered, host_rst_n rose after cycle %0d", read_at,
                               read_at + 1));
    end
    checkpoint("reads before the host release");
  endtask

  // READS BEHIND PUNT PACKETS
  // The same rule while punt copies are still being written, so that a held read meets the end of the discarding at
  // a packet boundary. The host takes words at random. The discard counter is read after every trial and must have
  // moved.
  task automatic reads_behind_punt_packets();
    int          tag;
    longint      read_at;
    longint      release_cycle;
    logic [63:0] value;
    logic [31:0] discards;
    bit          lost;
    Response     response;

    void'(write_session(9, 1, 32'hFFFF_FFFF, 4'b1000, 3, 9));
    void'(write_session(10, 1, 32'hFFFF_FFFF, 4'b1100, 8, 10));
    ready_mode[PUNT] = READY_RANDOM;
    ready_percent[PUNT] = 50;
    cfg_read(16'h10C, value, lost);
    discards = value[31:0];

    for (int trial = 0; trial < 24; trial++) begin
      // Punt copies in flight
      for (int index = 0; index < 6; index++)
        void'(put_head(1, lane_next[1] + random_range(0, 4), chance(50) ? 9 : 10, random_range(1, 8)));
      settle(random_range(0, 30));
      @(negedge host_clk);
      #(0.02 + 0.05 * random_range(0, 11));
      host_rst_n = 0;

      // Read with its sop in cycle c, release in cycle c+2 to c+5
      read_at = put_command(cycle + random_range(4, 30), 2, 16'h031, '0, tag);
      release_cycle = read_at + random_range(2, 5);
      wait (cycle == release_cycle);
      #(0.02 + 0.04 * random_range(0, 22));
      host_rst_n = 1;
      response = response_by_tag[tag];

      // Counted, and flushed by the counter read
      settle(60);
      cfg_read(16'h10C, value, lost);
      if (lost)
        report_error("read of the discard counter after the host reset lost");
      else if (value[31:0] == discards)
        report_error($sformatf("discard counter still %0d after the host reset", discards));
      discards = value[31:0];
      if (response.done && !response.lost)
        report_error($sformatf("read with its sop in cycle %0d answered behind punt packets, released in cycle %0d",
                               read_at, release_cycle));
    end
    ready_mode[PUNT] = READY_ON;
    checkpoint("reads behind punt packets");
  endtask

  // SHORT HOST RESETS AS A COPY STARTS
  // A host reset of 0.1 to 2 ns falls in one of the cycles s+4 to s+16 after a one-beat head of a punt-only session
  // in cycle s, when the punt engine may be offering the copy's header to the empty FIFO. The copy must then be
  // discarded or sent whole, and the monitor judges every word that the host receives. Before each trial a long host
  // reset with nothing in flight brings both of the FIFO's pointers to zero.
  task automatic short_host_resets();
    longint stamp;
    longint start;
    Head    head;

    void'(write_session(11, 1, 32'hFFFF_FFFF, 4'b1000, 3, 11));
    ready_mode[PUNT] = READY_ON;
    settle(20);
    for (int trial = 0; trial < 64; trial++) begin
      // Empty FIFO, both pointers at zero
      @(negedge host_clk);
      host_rst_n = 0;
      repeat (4) @(posedge host_clk);
      @(negedge host_clk);
      host_rst_n = 1;
      settle(40);

      // One-beat head in cycle s, short host reset in s+4 to s+16
      stamp = put_head(1, cycle + 2, 11, 1);
      head = null;
      for (int waited = 0; waited < 20 && head == null; waited++) begin
        @(posedge clk);
        head = head_of(stamp);
      end
      if (head == null) begin
        report_error("short host resets: head not captured");
        break;
      end
      start = head.sop_cycle;
      // Away from the host_clk edges, where the monitor would race the asynchronous clamp
      wait_until(start + random_range(4, 16));
      @(negedge host_clk);
      #(0.02 + 0.05 * random_range(0, 11));
      host_rst_n = 0;
      #(0.1 + 0.1 * random_range(0, 19));
      host_rst_n = 1;
      settle(60);
    end
    checkpoint("short host resets");
  endtask

  // SWITCHED RESET
  task automatic test_switch_reset();
    int     tag;
    longint released;
    longint asserted;
    longint first_stamp;
    longint second_stamp;

    void'(write_session(9, 1, 32'hFFFF_FFFF, 4'b0011, 8, 9));
    void'(write_session(10, 1, 32'hA000_0000, 4'b1101, 5, 10));
    void'(write_session(11, 1, 32'hFFFF_FFFF, 4'b0100, 2, 11));
    void'(write_session(12, 1, 32'hFFFF_FFFF, 4'b1000, 8, 12));
    set_traffic(0, '{9, 10, 11, 12}, 1, 9, 0, 8, 10);
    set_traffic(1, '{9, 10, 11, 12}, 1, 9, 0, 8, 10);
    all_ready(READY_RANDOM, 90);
    traffic_on = '{1, 1};
    settle(600);

    @(negedge clk);
    pwr_sw_rst_n = 0;
    asserted = cycle;
    settle(15);
    traffic_on = '{0, 0};
    settle(15);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_left_open[lane]) begin
        void'(put_head(lane, 0, CLOSING_CODE, 1));
        lane_left_open[lane] = 0;
      end
    wait_lanes_idle();

    // FIRST CYCLES AFTER RELEASE
    @(negedge clk);
    pwr_sw_rst_n = 1;
    released = cycle;
    void'(put_head(0, released + 1, 9, 3));
    void'(put_head(1, released + 1, 12, 8));
    void'(put_head(1, released + 9, 10, 4));
    void'(put_command(released + 9, 2, 16'h009, '0, tag));
    settle(30);
    if (sampled_in(asserted + 3, released) == 0)
      report_error("no sampled head met the switched reset");

    traffic_on = '{1, 1};
    settle(800);
    stop_traffic();
    all_ready(READY_ON);
    checkpoint("switched reset");

    // FIRST STRIPE WRITES AFTER RELEASE
    // Both lanes wait for their first stripe write in the same cycle, and lane 0 goes first.
    void'(write_session(13, 1, 32'hFFFF_FFFF, 4'b0001, 1, 13));
    settle(10);
    @(negedge clk);
    pwr_sw_rst_n = 0;
    settle(12);
    @(negedge clk);
    pwr_sw_rst_n = 1;
    released = cycle;
    clear_arrivals();
    first_stamp = put_head(0, released + 24, 13, 1);
    second_stamp = put_head(1, released + 24, 13, 1);
    wait_delivered(first_stamp, 0);
    wait_delivered(second_stamp, 0);
    if (arrival[0].size() != 2 || arrival[0][0] != head_of(first_stamp).id)
      report_error("lane 1 took the first stripe write after the switched reset ahead of lane 0");
    checkpoint("first writes after the switched reset");

    // FIRST SOP ADMITTED AFTER RELEASE
    @(negedge clk);
    pwr_sw_rst_n = 0;
    settle(12);
    @(negedge clk);
    pwr_sw_rst_n = 1;
    first_admitted("first sop after the switched reset", cycle, 2, 13, 0);

    reads_with_slow_host();
  endtask

  // READS SOON AFTER A SWITCHED RESET, WITH A SLOW HOST CLOCK
  // With host_clk at 200 MHz the host side of the punt FIFO leaves the switched reset well after the first reads that
  // the top forwards, in cycles t+10 to t+12. Their responses must wait for the host side and be answered, and the
  // discard counter at 0x10C must stay at zero.
  task automatic reads_with_slow_host();
    int          tag;
    longint      at;
    logic [63:0] value;
    bit          lost;
    Response     response;

    host_period = 5.0;
    settle(20);
    for (int trial = 0; trial < 6; trial++) begin
      @(negedge clk);
      pwr_sw_rst_n = 0;
      settle(random_range(8, 12));
      @(negedge clk);
      pwr_sw_rst_n = 1;
      at = put_command(cycle + 10 + trial % 3, 2, 16'h109, '0, tag);
      wait_response(tag, at, response);
      if (response == null || !response.done || response.lost)
        report_error($sformatf("read with its sop in cycle t+%0d after a switched reset not answered with a slow host clock",
                               10 + trial % 3));
      cfg_read(16'h10C, value, lost);
      if (lost)
        report_error("read of the discard counter after a switched reset lost");
      else if (value[31:0] != 0)
        report_error($sformatf("discard counter %0d after a switched reset with a slow host clock", value[31:0]));
    end
    host_period = 1.25;
    settle(20);
    checkpoint("reads after a switched reset with a slow host clock");
  endtask

  // POWER SEQUENCE
  task automatic poll_idle(string label, int polls, output bit idle);
    logic [63:0] status;
    bit          lost;
    idle = 0;
    for (int poll = 0; poll < polls && !idle; poll++) begin
      cfg_read(STATUS, status, lost);
      idle = !lost && status[0];
      if (!idle)
        settle(20);
    end
    if (!idle)
      report_error($sformatf("%s: idle bit never set", label));
  endtask

  task automatic power_up(output longint opened);
    @(negedge clk);
    pwr_sw_rst_n = 1;
    settle(3);
    @(negedge clk);
    pwr_iso_en = 0;
    opened = cycle;
  endtask

  task automatic test_power();
    bit          idle;
    bit          stalled = 0;
    longint      opened;
    int          cut_before;
    logic [63:0] status;
    bit          lost;

    // POWER-DOWN AND POWER-UP WITH TRAFFIC
    void'(write_session(13, 1, 32'hFFFF_FFFF, 4'b0111, 8, 13));
    void'(write_session(14, 1, 32'hFFFF_FFFF, 4'b1001, 4, 14));
    set_traffic(0, '{13, 14, 15}, 1, 8, 2, 10, 5);
    set_traffic(1, '{13, 14, 15}, 1, 8, 2, 10, 5);
    traffic_on = '{1, 1};
    settle(400);
    for (int s = 13; s <= 15; s++)
      void'(write_session(s, 0, 32'hFFFF_FFFF, 4'b0001, 8, s));
    poll_idle("power-down", 40, idle);
    @(negedge clk);
    pwr_iso_en = 1;
    settle(2);
    @(negedge clk);
    pwr_sw_rst_n = 0;
    settle(10);

    // Decisions go on while the domain is off, and sampled heads are counted as unavailable.
    void'(write_session(15, 1, 32'hFFFF_FFFF, 4'b0001, 8, 15));
    settle(10);
    for (int k = 0; k < 4; k++) begin
      void'(put_head(0, 0, 15, 2));
      void'(put_head(1, 0, 15, 2));
    end
    settle(50);
    if (sampled_in(cycle - 50, cycle) == 0)
      report_error("no sampled head while the switched domain was off");
    power_up(opened);
    void'(put_head(1, opened + 1, 15, 2));
    settle(20);
    for (int s = 13; s <= 14; s++)
      void'(write_session(s, 1, 32'hFFFF_FFFF, s == 13 ? 4'b0111 : 4'b1001, s == 13 ? 8 : 4, s));
    settle(600);
    stop_traffic();
    checkpoint("power-down");

    // ISOLATION IN MID-PACKET
    all_ready(READY_RANDOM, 50);
    set_traffic(0, '{13, 14}, 6, 8, 0, 6);
    set_traffic(1, '{13, 14}, 6, 8, 0, 6);
    traffic_on = '{1, 1};
    cut_before = cut_packets[0];
    // Once mir0 is in mid-packet its ready is dropped, so that the packet is still open when the clamps close.
    for (int waited = 0; waited < 3000 && !stalled; waited++) begin
      @(negedge clk);
      if (mir_in_packet[0] && punt_in_packet) begin
        ready_mode[0] = READY_OFF;
        @(negedge clk);
        stalled = mir_in_packet[0];
        if (!stalled)
          ready_mode[0] = READY_RANDOM;
      end
    end
    if (!stalled)
      report_error("mir0 never seen in mid-packet");
    pwr_iso_en = 1;
    settle(4);
    @(negedge clk);
    pwr_sw_rst_n = 0;
    settle(40);
    if (cut_packets[0] == cut_before)
      report_error("isolation in mid-packet did not cut the mir0 packet");
    power_up(opened);
    settle(500);
    stop_traffic();
    all_ready(READY_ON);
    checkpoint("isolation");

    // IDLE WITH A STALLED LAST BEAT
    for (int s = 13; s <= 15; s++)
      void'(write_session(s, 0, 32'hFFFF_FFFF, 4'b0001, 8, s));
    void'(write_session(16, 1, 32'hFFFF_FFFF, 4'b0001, 8, 16));
    ready_mode[0] = READY_HOLD_LAST;
    settle(10);
    void'(put_head(1, 0, 16, 8));
    for (int waited = 0; waited < 600 && !(mir_valid[0] && mir_eop[0]); waited++)
      @(posedge clk);
    if (!(mir_valid[0] && mir_eop[0]))
      report_error("mir0 never offered its last beat");
    for (int poll = 0; poll < 3; poll++) begin
      cfg_read(STATUS, status, lost);
      if (lost || status[0])
        report_error($sformatf("idle bit read %0b while mir0 held its last beat", status[0]));
      settle(20);
    end
    ready_mode[0] = READY_ON;
    poll_idle("stalled last beat", 20, idle);
    checkpoint("stalled last beat");

    idle_across_head();

    isolation_across_head(1);
    isolation_across_head(6);
    checkpoint("isolation across a streaming head");

    // FIRST SOP ADMITTED AFTER ISOLATION
    @(negedge clk);
    pwr_iso_en = 1;
    settle(6);
    @(negedge clk);
    pwr_iso_en = 0;
    first_admitted("first sop after isolation", cycle, 2, 17, 0);
  endtask

  // IDLE BIT ACROSS ONE HEAD
  // One head at a time goes to mir0 while a status read follows its sop by a growing offset. The reads that
  // see the head in the partition must form one unbroken run of idle bits at 0.
  task automatic idle_across_head();
    localparam int OFFSETS = 40;
    bit      busy[OFFSETS];
    int      first_busy = -1;
    int      last_busy = -1;
    int      tag;
    longint  start;
    longint  read_at;
    longint  stamp;
    Response response;

    void'(write_session(16, 1, 32'hFFFF_FFFF, 4'b0001, 1, 16));
    all_ready(READY_ON);
    settle(20);

    // Sweep of read offsets
    for (int offset = 0; offset < OFFSETS; offset++) begin
      start = cycle + 10;
      stamp = put_head(1, start, 16, 1);
      read_at = put_command(start + offset, 2, STATUS, '0, tag);
      wait_response(tag, read_at, response);
      wait_delivered(stamp, 0);
      if (response == null || response.lost)
        report_error($sformatf("status read %0d cycles after the sop lost", offset));
      busy[offset] = response != null && !response.lost && !response.data[0];
      if (busy[offset]) begin
        if (first_busy < 0)
          first_busy = offset;
        last_busy = offset;
      end
      settle(30);
    end

    // One unbroken busy run
    if (first_busy < 0)
      report_error("idle bit never read 0 while a head was in flight");
    for (int offset = first_busy; offset >= 0 && offset <= last_busy; offset++)
      if (!busy[offset])
        report_error($sformatf("idle bit read 1 for a read %0d cycles after the sop of a head in flight", offset));
    $display("idle bit 0 for reads %0d to %0d cycles after the sop", first_busy, last_busy);
    checkpoint("idle across one head");
  endtask

  // ISOLATION ACROSS A STREAMING HEAD
  // An 8-beat head streams on mir0 with ready high, and pwr_iso_en rises while data word 6 is offered, so data
  // word 7 meets the first clamped cycle. The switched domain must be in reset from that cycle until 8 cycles
  // after pwr_iso_en falls, and the receiver must take no further word of the head. After a single cycle the
  // clamps open again at once, so a word handed to the closed clamp shows as a packet with a word missing.
  task automatic isolation_across_head(int iso_cycles);
    longint stamp;
    longint rise;
    Head    head = null;
    bit     offered = 0;
    int     words;

    void'(write_session(17, 1, 32'hFFFF_FFFF, 4'b0001, 8, 17));
    all_ready(READY_ON);
    settle(10);
    stamp = put_head(1, 0, 17, 8);

    // Isolation from data word 6
    for (int waited = 0; waited < 600 && !offered; waited++) begin
      @(negedge clk);
      head = head_of(stamp);
      offered = head != null && head.beats.size() == 8 && mir_valid[0] && !mir_sop[0] &&
                mir_data[0] === head.beats[5];
    end
    if (!offered) begin
      report_error("mir0 never offered data word 6 of the streaming head");
      return;
    end
    pwr_iso_en = 1;
    rise = cycle;

    // The header and data words 1 to 6 pass before the clamps close.
    words = 7;
    repeat (iso_cycles) @(negedge clk);
    pwr_iso_en = 0;

    // Receiver with ready high
    for (int waited = 0; waited < iso_cycles + 30; waited++) begin
      int index = 0;
      @(negedge clk);
      if (!mir_valid[0])
        continue;
      words++;
      foreach (head.beats[beat])
        if (mir_data[0] === head.beats[beat])
          index = beat + 1;
      if (cycle <= rise + iso_cycles + 8)
        report_error($sformatf("mir0 valid %0d cycles after pwr_iso_en rose for %0d, still in reset", cycle - rise,
                               iso_cycles));
      if (!mir_sop[0] && index > 0)
        report_error($sformatf("mir0 took data word %0d of head %0d after the clamps closed on data word 7",
                               index, head.id));
      if (!mir_sop[0] && mir_eop[0] && words != 9)
        report_error($sformatf("mir0 receiver accepted head %0d with %0d of its 9 words", head.id, words));
    end
  endtask

  // QUEUE FULL AND ONE-BEAT HEADS
  // Both lanes send to one stalled destination until its queue is full. Pairs in one cycle then meet the last
  // credit, or pass it two at a time; one extra single head moves the parity for the next attempt.
  task automatic last_credit(int dest);
    longint start;
    longint pair_stamp[$];
    int     delivered_before;
    bit     hit = 0;

    void'(write_session(17 + dest, 1, 32'hFFFF_FFFF, 4'(1 << dest), 8, 17 + dest));
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      int first_short = -1;
      int lane0_short = 0;
      int lane1_short = 0;
      ready_mode[dest] = READY_OFF;
      settle(10);
      delivered_before = copies_delivered[dest];
      start = cycle + 10;
      for (int k = 0; k < attempt; k++)
        void'(put_head(0, start + 12 * k, 17 + dest, 8));
      start += 12 * attempt;
      pair_stamp.delete();
      for (int k = 0; k < 30; k++) begin
        pair_stamp.push_back(put_head(0, start + 12 * k, 17 + dest, 8));
        pair_stamp.push_back(put_head(1, start + 12 * k, 17 + dest, 8));
      end
      wait_lanes_idle();
      settle(100);
      ready_mode[dest] = READY_ON;
      checkpoint($sformatf("stalled destination %0d, attempt %0d", dest, attempt));

      if (copies_delivered[dest] - delivered_before < QUEUE_DEPTH)
        report_error($sformatf("only %0d heads held for stalled destination %0d",
                               copies_delivered[dest] - delivered_before, dest));
      for (int lane = 0; lane < LANES; lane++)
        if (delta(16'h100 + 4 * lane) != 0 || delta(16'h102 + 4 * lane) != 0)
          report_error($sformatf("lane %0d dropped for slot or stripe room behind a full queue", lane));
      for (int k = 0; k < pair_stamp.size(); k += 2) begin
        bit lane0 = head_of(pair_stamp[k]).delivered[dest];
        bit lane1 = head_of(pair_stamp[k + 1]).delivered[dest];
        lane0_short += int'(!lane0);
        lane1_short += int'(!lane1);
        if (lane1 && !lane0)
          report_error($sformatf("pair %0d: lane 1 took a credit that lane 0 was refused", k / 2));
        if (first_short < 0 && !(lane0 && lane1))
          first_short = k / 2;
      end
      if (first_short < 0)
        report_error($sformatf("queue of destination %0d never filled", dest));
      if (delta(16'h105) != lane1_short)
        report_error($sformatf("lane 1 counted %0d credit drops, %0d pairs lost their lane 1 head", delta(16'h105),
                               lane1_short));
      hit = lane1_short == lane0_short + 1;
      $display("last credit of destination %0d, attempt %0d: %0d heads held, first short pair %0d, lane 0 alone %0b",
               dest, attempt, copies_delivered[dest] - delivered_before, first_short, hit);
    end
    if (!hit)
      report_error($sformatf("both lanes never met the last credit of destination %0d in one cycle", dest));
  endtask

  // A one-beat head takes a credit alone, and both lanes reach the same queue in the next cycle. Each pattern
  // takes three credits, so three starting offsets bring every pattern position to the last credit. The punt
  // FIFO takes 32 such copies before its queue starts to fill.
  task automatic single_then_pair(int dest);
    longint start;

    for (int attempt = 0; attempt < 3; attempt++) begin
      ready_mode[dest] = READY_OFF;
      settle(10);
      start = cycle + 10;
      for (int k = 0; k < attempt; k++)
        void'(put_head(1, start + 12 * k, 17 + dest, 1));
      start += 12 * attempt;
      for (int k = 0; k < (dest == PUNT ? 28 : 12); k++) begin
        void'(put_head(k % 2, start + 12 * k, 17 + dest, 1));
        void'(put_head(0, start + 12 * k + 1, 17 + dest, 1));
        void'(put_head(1, start + 12 * k + 1, 17 + dest, 1));
      end
      wait_lanes_idle();
      settle(60);
      ready_mode[dest] = READY_ON;
      checkpoint($sformatf("single head then a pair to destination %0d, attempt %0d", dest, attempt));
    end
  endtask

  task automatic test_queue();
    longint start;
    longint pair_stamp[$];

    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      last_credit(dest);
      single_then_pair(dest);
    end

    // ADMITTED HEAD FOLLOWED BY A DROPPED ONE
    // Each lane alternates a head to mir1 with a head to the full mir0 queue right behind it, so the dropped
    // head's fields arrive while the admitted head is still being written.
    void'(write_session(17, 1, 32'hFFFF_FFFF, 4'b0001, 8, 17));
    void'(write_session(18, 1, 32'hFFFF_FFFF, 4'b0001, 8, 18));
    void'(write_session(31, 1, 32'hFFFF_FFFF, 4'b0010, 8, 31));
    ready_mode[0] = READY_OFF;
    settle(10);
    start = cycle + 10;
    pair_stamp.delete();
    for (int k = 0; k < 40; k++)
      void'(put_head(k % 2, start + 12 * k, 17 + k % 2, 8));
    start += 12 * 40;
    for (int k = 0; k < 20; k++)
      for (int lane = 0; lane < LANES; lane++) begin
        pair_stamp.push_back(put_head(lane, start + 14 * k + lane, 31, 8));
        void'(put_head(lane, 0, 17 + lane, random_range(1, 3)));
      end
    wait_lanes_idle();
    settle(60);
    ready_mode[0] = READY_ON;
    checkpoint("admitted and dropped heads back to back");
    foreach (pair_stamp[k])
      if (!head_of(pair_stamp[k]).delivered[1])
        report_error($sformatf("head %0d to mir1 lost behind a dropped head", head_of(pair_stamp[k]).id));

    // BACK-TO-BACK ONE-BEAT HEADS
    void'(write_session(19, 1, 32'hFFFF_FFFF, 4'b0010, 1, 19));
    void'(write_session(20, 1, 32'hFFFF_FFFF, 4'b0100, 1, 20));
    void'(write_session(21, 1, 32'hFFFF_FFFF, 4'b1000, 1, 21));
    void'(write_session(22, 1, 32'hFFFF_FFFF, 4'b0011, 1, 22));
    settle(10);
    start = cycle + 10;
    for (int k = 0; k < 400; k++) begin
      void'(put_head(0, start + k, random_range(19, 22), 1));
      void'(put_head(1, start + k, random_range(19, 22), 1));
    end
    checkpoint("one-beat heads");
    if (delta(16'h102) + delta(16'h106) == 0)
      report_error("back-to-back one-beat heads on both lanes never dropped for stripe room");
  endtask

  // SLOTS AND ORDER
  task automatic test_slots();
    longint start;
    longint long_stamp;
    longint short_stamp;
    int     status_tag;
    longint status_at;
    longint burst_stamp[$];
    longint burst_start;
    longint lead_stamp[$];
    int     lead_beats[5] = '{5, 5, 4, 4, 2};
    bit     lead_eop[5] = '{1, 0, 0, 0, 0};
    int     lead_gap[5] = '{0, 0, 0, 1, 0};
    longint pair_stamp[$];
    Response response;

    // SLOT REUSE
    // More heads than slots pass on each lane, so every slot is used again with new data and lengths.
    void'(write_session(23, 1, 32'hFFFF_FFFF, 4'b0001, 8, 23));
    void'(write_session(24, 1, 32'hFFFF_FFFF, 4'b0010, 8, 24));
    settle(10);
    start = cycle + 10;
    for (int k = 0; k < 150; k++) begin
      void'(put_head(0, start + 10 * k, 23, random_range(1, 8)));
      void'(put_head(1, start + 10 * k + 3, 24, random_range(1, 8)));
    end
    checkpoint("slot reuse");

    // SHORT HEAD OVERTAKING A LONG ONE
    void'(write_session(25, 1, 32'hFFFF_FFFF, 4'b0001, 8, 25));
    void'(write_session(26, 1, 32'hFFFF_FFFF, 4'b0001, 8, 26));
    for (int long_lane = 0; long_lane < LANES; long_lane++) begin
      settle(20);
      clear_arrivals();
      start = cycle + 10;
      long_stamp = put_head(long_lane, start, 25 + long_lane, 8);
      short_stamp = put_head(1 - long_lane, start + 2, 26 - long_lane, 1);
      wait_delivered(long_stamp, 0);
      if (arrival[0].size() != 2 || arrival[0][0] != head_of(short_stamp).id ||
          arrival[0][1] != head_of(long_stamp).id)
        report_error($sformatf("short head on lane %0d did not overtake the long one at mir0", 1 - long_lane));
    end
    checkpoint("overtaking");

    // EVERY CHANNEL STALLED
    // Four full queues refer to at most 64 slots, so the slots are never the first limit and every drop is
    // for want of a credit. Lane 1 sends most heads, so that many slots are held from its end of the free
    // map. The status read is taken while stalled and answered after the release.
    void'(write_session(27, 1, 32'hFFFF_FFFF, 4'b0001, 8, 27));
    void'(write_session(28, 1, 32'hFFFF_FFFF, 4'b0010, 8, 28));
    void'(write_session(29, 1, 32'hFFFF_FFFF, 4'b0100, 8, 29));
    void'(write_session(30, 1, 32'hFFFF_FFFF, 4'b1000, 8, 30));
    settle(10);
    all_ready(READY_OFF);
    start = cycle + 10;
    for (int k = 0; k < 60; k++) begin
      void'(put_head(1, start + 9 * k, 27 + k % 4, 8));
      if (k % 3 == 0)
        void'(put_head(0, start + 9 * k, 27 + (k / 3 + 2) % 4, 8));
    end
    status_at = put_command(start + 9 * 60 + 20, 2, STATUS, '0, status_tag);
    wait_lanes_idle();
    settle(20);
    all_ready(READY_ON);
    wait_response(status_tag, status_at, response);
    checkpoint("every channel stalled");
    if (response == null || response.lost || response.data[15:8] < 128 - 4 * QUEUE_DEPTH - 8)
      report_error("free slots ran low with every channel stalled");
    if (delta(16'h100) + delta(16'h104) + delta(16'h102) + delta(16'h106) != 0 ||
        delta(16'h101) + delta(16'h105) == 0)
      report_error("drops with every channel stalled were not all for want of a credit");

    // ONE-BEAT HEADS ON ONE LANE
    // A lane alone writes a stripe in every cycle, so a head in every cycle always finds room.
    for (int lane = 0; lane < LANES; lane++) begin
      settle(20);
      start = cycle + 10;
      burst_stamp.delete();
      for (int k = 0; k < 12; k++)
        burst_stamp.push_back(put_head(lane, start + k, 27 + k % 4, 1));
      checkpoint($sformatf("one-beat heads on lane %0d", lane));
      foreach (burst_stamp[k])
        if (!head_of(burst_stamp[k]).delivered[k % 4])
          report_error($sformatf("one-beat head %0d of a burst on lane %0d not delivered", k, lane));
      if (delta(16'h100 + 4 * lane) + delta(16'h101 + 4 * lane) + delta(16'h102 + 4 * lane) != 0)
        report_error($sformatf("lane %0d dropped heads of a burst with slots and credits free", lane));
    end

    // ONE-BEAT HEADS RIGHT BEHIND A LONGER HEAD
    // A lane alone sends a head of 5 beats, or of 2 to 5 beats without an eop so that the next sop ends it, then
    // one-beat heads in the next two cycles, once after an idle cycle. One stripe write per cycle is enough for
    // that, so no head may drop for room.
    for (int lane = 0; lane < LANES; lane++) begin
      settle(20);
      start = cycle + 10;
      lead_stamp.delete();
      burst_stamp.delete();
      foreach (lead_beats[v]) begin
        lead_stamp.push_back(put_head(lane, start, 27, lead_beats[v], 0, lead_eop[v]));
        start += lead_beats[v] + lead_gap[v];
        burst_stamp.push_back(put_head(lane, start, 28, 1));
        burst_stamp.push_back(put_head(lane, start + 1, 28, 1));
        start += 16;
      end
      checkpoint($sformatf("one-beat heads behind longer heads on lane %0d", lane));
      foreach (lead_stamp[v])
        if (!head_of(lead_stamp[v]).delivered[0])
          report_error($sformatf("%0d-beat head %0d on lane %0d not delivered", lead_beats[v], v, lane));
      foreach (burst_stamp[k])
        if (!head_of(burst_stamp[k]).delivered[1])
          report_error($sformatf("one-beat head %0d behind the %0d-beat head %0d (eop %0b) on lane %0d not delivered",
                                 k % 2, lead_beats[k / 2], k / 2, lead_eop[k / 2], lane));
      if (delta(16'h102 + 4 * lane) != 0)
        report_error($sformatf("lane %0d dropped %0d heads for stripe room with the buffer idle", lane,
                               delta(16'h102 + 4 * lane)));
    end

    // The same heads on lane 0, closer together, meet one-beat heads on lane 1 in every cycle. A stripe closed
    // by a sop or an end then often waits for its write, and lane 0 drops heads for room at uneven spacings.
    settle(20);
    start = cycle + 10;
    burst_start = start;
    foreach (lead_beats[v]) begin
      void'(put_head(0, start, 27, lead_beats[v], 0, lead_eop[v]));
      start += lead_beats[v] + lead_gap[v];
      void'(put_head(0, start, 28, 1));
      void'(put_head(0, start + 1, 28, 1));
      start += 2;
    end
    for (longint at = burst_start; at < start; at++)
      void'(put_head(1, at, 29, 1));
    checkpoint("one-beat heads behind longer heads against lane 1");
    if (delta(16'h102) == 0)
      report_error("lane 0 never dropped for stripe room against one-beat heads on lane 1");

    // STALLED CHANNELS UNDER ONE-BEAT HEADS
    // Reads wait behind a stripe write in every cycle, and a copy whose header has left holds its slot until
    // its read. Lane 1 then holds more slots than there are credits and draws them from below the middle of
    // the free map.
    all_ready(READY_OFF);
    settle(10);
    start = cycle + 10;
    for (int k = 0; k < 120; k++)
      void'(put_head(1, start + k, 27 + k % 4, 1));
    wait_lanes_idle();
    settle(20);
    all_ready(READY_ON);
    checkpoint("stalled channels under one-beat heads");
    if (delta(16'h104) + delta(16'h106) != 0 || delta(16'h105) == 0)
      report_error("drops of one-beat heads into stalled channels were not all for want of a credit");

    // BOTH LANES AT SOP IN CONSECUTIVE CYCLES
    // Both lanes, lane 1 alone or lane 0 alone start a one-beat head, and both lanes start another in the next
    // cycle, lane 0 to mir0 and lane 1 to mir1. Each lane still has a free stripe register for its second head,
    // and slots and credits are plentiful, so every head is admitted.
    pair_stamp.delete();
    for (int round = 0; round < 6; round++) begin
      settle(20);
      start = cycle + 10;
      for (int lane = 0; lane < LANES; lane++)
        if (round % 3 == 0 || round % 3 == 2 - lane)
          pair_stamp.push_back(put_head(lane, start, 27 + lane, 1));
      for (int lane = 0; lane < LANES; lane++)
        pair_stamp.push_back(put_head(lane, start + 1, 27 + lane, 1));
    end
    checkpoint("both lanes at sop in consecutive cycles");
    foreach (pair_stamp[k]) begin
      Head head = head_of(pair_stamp[k]);
      if (head == null || !head.delivered[head.lane])
        report_error($sformatf("one-beat head %0d of the consecutive sops not delivered", k));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (delta(16'h100 + 4 * lane) + delta(16'h101 + 4 * lane) + delta(16'h102 + 4 * lane) != 0)
        report_error($sformatf("lane %0d dropped heads at sops in consecutive cycles with slots, credits and room",
                               lane));
  endtask

  // LFSR AND SAMPLING RULES
  task automatic test_lfsr();
    localparam int HEADS = 1500;
    longint start;
    longint at;
    longint stamp;
    int     count = 0;
    int     sampled = 0;
    int     both = 0;
    real    expected;
    logic [63:0] value;
    bit          lost;

    void'(write_session(1, 1, 32'h1000_0000, 4'b0001, 2, 1));
    void'(write_session(2, 1, 32'h1000_0000, 4'b0010, 2, 2));
    settle(10);
    start = cycle + 10;
    for (int k = 0; k < HEADS; k++) begin
      void'(put_head(0, start + 2 * k, 1, 2));
      void'(put_head(1, start + 2 * k, 2, 2));
    end
    wait_lanes_idle();
    settle(10);

    // SAMPLED FRACTION OF BACK-TO-BACK HEADS
    for (int lane = 0; lane < LANES; lane++) begin
      bit previous = 0;
      for (int id = 0; id < heads.size(); id++)
        if (heads[id].lane == lane && heads[id].sop_cycle >= start) begin
          count++;
          sampled += int'(heads[id].sampled);
          both += int'(previous && heads[id].sampled);
          previous = heads[id].sampled;
        end
    end
    expected = count / 16.0;
    $display("sampled %0d of %0d back-to-back heads at threshold 1/16, %0d after a sampled head", sampled, count,
             both);
    if (sampled < expected - 5.0 * $sqrt(expected) || sampled > expected + 5.0 * $sqrt(expected))
      report_error($sformatf("sampled %0d heads of %0d, expected about %0.1f", sampled, count, expected));
    if (both > sampled / 16.0 + 5.0 * $sqrt(sampled / 16.0 + 1.0))
      report_error($sformatf("%0d sampled heads followed a sampled head, expected about %0.1f", both,
                             sampled / 16.0));
    checkpoint("back-to-back heads");

    // SEEDS
    // A head on lane 1 in the cycle of the seed write already sees the written seed.
    at = cfg_write(16'h021, 64'h0);
    stamp = put_head(1, at, 2, 1);
    void'(cfg_write(16'h020, 64'hDEAD_BEEF));
    settle(10);
    if (head_of(stamp) == null || !head_of(stamp).sampled)
      report_error("head in the cycle of a zero seed write was not sampled from the seed 1");
    cfg_read(16'h020, value, lost);
    if (lost || value != 64'hDEAD_BEEF)
      report_error($sformatf("lane 0 seed reads %h", value));
    cfg_read(16'h021, value, lost);
    if (lost || value != 64'h0)
      report_error($sformatf("lane 1 seed reads %h after writing zero", value));

    // SESSIONS THAT NEVER SAMPLE
    void'(write_session(3, 1, 32'hFFFF_FFFF, 4'b0000, 8, 3));
    void'(write_session(4, 1, 32'h0000_0000, 4'b0001, 8, 4));
    void'(write_session(5, 0, 32'hFFFF_FFFF, 4'b0001, 8, 5));
    void'(write_session(6, 1, 32'h8000_0000, 4'b0010, 4, 6));
    settle(10);
    start = cycle + 10;
    for (int k = 0; k < 200; k++) begin
      int codes[6] = '{3, 4, 5, 40, 254, 6};
      void'(put_head(k % 2, start + k / 2 * 3, codes[random_range(0, 5)], random_range(1, 3)));
    end
    wait_lanes_idle();
    for (int id = 0; id < heads.size(); id++)
      if (heads[id].sop_cycle >= start && heads[id].sampled && heads[id].code != 6)
        report_error($sformatf("head %0d with code %0d was sampled", id, heads[id].code));
    checkpoint("sampling rules");
  endtask

  // PROTOCOL FAULTS
  task automatic test_protocol();
    longint      at;
    logic [63:0] meta;
    longint      cut_stamp;
    longint      truncated_stamp;

    void'(write_session(1, 1, 32'hFFFF_FFFF, 4'b0001, 8, 1));
    void'(write_session(2, 1, 32'hFFFF_FFFF, 4'b0010, 4, 2));
    void'(write_session(3, 1, 32'h8000_0000, 4'b1000, 8, 3));
    void'(write_session(4, 1, 32'hFFFF_FFFF, 4'b0100, 8, 4));
    settle(10);
    idle_junk = 1;

    for (int lane = 0; lane < LANES; lane++) begin
      // SOP WITHOUT EOP
      cut_stamp = put_head(lane, 0, 1, 3, 0, 0);
      void'(put_head(lane, lane_next[lane] + 1, 4, 3));

      // BEATS WITHOUT SOP
      at = reserve(lane, 0) + 2;
      put_beat(lane, at, 0, 0, new_meta(1), random_word());
      put_beat(lane, at + 2, 0, 1, new_meta(1), random_word());

      // LONGER THAN THE SESSION
      void'(put_head(lane, 0, 1, 12, 20));
      truncated_stamp = put_head(lane, 0, 2, 6);

      // SOP AFTER TRUNCATION BEFORE EOP
      void'(put_head(lane, 0, 2, 6, 0, 0));
      void'(put_head(lane, 0, 1, 1));

      // GAPS AND ONE-BEAT HEADS
      void'(put_head(lane, 0, 4, 8, 40));
      void'(put_head(lane, 0, 1, 1));
      void'(put_head(lane, lane_next[lane], 3, 1));
      at = reserve(lane, 0);
      put_beat(lane, at, 0, 1, new_meta(1), random_word());
      wait_lanes_idle();
      settle(40);
      if (head_of(cut_stamp).beats.size() != 3 || !head_of(cut_stamp).delivered[0])
        report_error($sformatf("lane %0d head cut by a sop was not delivered with its three beats", lane));
      if (head_of(truncated_stamp).beats.size() != 4 || !head_of(truncated_stamp).delivered[1])
        report_error($sformatf("lane %0d head longer than its session was not delivered truncated", lane));
    end

    // CONFIGURATION HEADS OF SEVERAL BEATS
    at = reserve(0, 0);
    meta = new_meta(8'hFF);
    put_beat(0, at, 1, 0, meta, command_word(1, next_tag, 5, 64'(session_row(1, 32'hFFFF_FFFF, 4'b0010, 8, 5))));
    put_beat(0, at + 2, 0, 0, meta, command_word(1, next_tag, 6, 64'(session_row(1, 32'hFFFF_FFFF, 4'b0010, 8, 6))));
    put_beat(0, at + 3, 0, 1, meta, random_word());
    next_tag++;
    at = reserve(0, 0);
    put_beat(0, at, 1, 0, new_meta(8'hFF), command_word(2, next_tag, 5, '0));
    next_tag++;
    void'(put_head(0, at + 1, 5, 2));
    void'(put_head(0, 0, 6, 2));
    wait_lanes_idle();
    settle(40);
    checkpoint("directed faults");

    // RANDOM FAULTS
    set_traffic(0, '{1, 2, 3, 4, 5, 6, 40}, 1, 10, 0, 5, 20, 12);
    set_traffic(1, '{1, 2, 3, 4, 5, 6, 255}, 1, 10, 0, 5, 20, 12);
    all_ready(READY_RANDOM, 80);
    traffic_on = '{1, 1};
    settle(1500);
    stop_traffic();
    all_ready(READY_ON);
    idle_junk = 0;
    checkpoint("random faults");
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [63:0] value;
    bit          lost;
    longint      at;
    longint      stamp;
    longint      old_stamp;
    longint      new_stamp;
    localparam int HELD_READS = 8;
    localparam int CARRY_HEADS = 65600;
    int          tags[HELD_READS];
    int          position[HELD_READS];
    int          kept;
    int          copies_after;
    int          unmapped[9] = '{16'h022, 16'h02F, 16'h039, 16'h0FF, 16'h103, 16'h107, 16'h10F, 16'h200, 16'hFFFF};
    int          unknown_ops[5] = '{0, 3, 4, 7, 15};
    int          first_id;
    int          dropped;
    Response     response;

    void'(write_session(1, 1, 32'hFFFF_FFFF, 4'b0001, 8, 1));
    void'(write_session(2, 1, 32'h4000_0000, 4'b0110, 5, 2));
    void'(write_session(3, 1, 32'hFFFF_FFFF, 4'b1000, 3, 3));
    for (int s = 5; s < 10; s++)
      void'(write_session(s, 0, 32'h0, 4'b0001, 8, s));

    // WRITES AND READS DURING TRAFFIC
    set_traffic(0, '{1, 2, 3, 5, 6}, 1, 8, 0, 6, 10);
    set_traffic(1, '{1, 2, 3, 7, 8, 9, 255}, 1, 8, 0, 6, 10);
    all_ready(READY_RANDOM, 90);
    traffic_on = '{1, 1};
    for (int round = 0; round < 24; round++) begin
      int address = random_range(5, 9);
      case (random_range(0, 3))
        0: void'(write_session(address, chance(70), random32(), 4'(random_range(0, 15)), random_range(1, 8), address));
        1: void'(cfg_write(16'h020 + random_range(0, 1), {random32(), random32()}));
        default: ;
      endcase
      case (random_range(0, 4))
        0: cfg_read(address, value, lost);
        1: cfg_read(16'h020 + random_range(0, 1), value, lost);
        2: cfg_read(16'h030 + random_range(0, 8), value, lost);
        3: cfg_read(16'h108 + random_range(0, 3), value, lost);
        default: cfg_read(STATUS, value, lost);
      endcase
      settle(random_range(5, 40));
    end

    // CODE FF ON LANE 1
    // A write command carried on lane 1 must leave session 7 as it was.
    void'(write_session(7, 0, 32'h0, 4'b0001, 8, 7));
    settle(10);
    at = reserve(1, 0);
    put_beat(1, at, 1, 1, new_meta(8'hFF),
             command_word(1, 99, 7, 64'(session_row(1, 32'hFFFF_FFFF, 4'b0001, 8, 7))));
    stamp = put_head(1, at + 4, 7, 2);
    settle(20);
    cfg_read(7, value, lost);
    if (head_of(stamp) == null || head_of(stamp).sampled)
      report_error("code 8'hFF on lane 1 acted as a configuration command");
    stop_traffic();

    // ROW WRITTEN AND READ IN ONE CYCLE
    // The read on lane 0 and the head on lane 1 one cycle after the write still see the old row, and the
    // head two cycles after it sees the new one.
    void'(write_session(10, 1, 32'h0, 4'b0001, 8, 10));
    settle(10);
    at = cycle + 10;
    void'(write_session(10, 1, 32'hFFFF_FFFF, 4'b0001, 8, 10, at));
    void'(put_command(at + 1, 2, 10, '0, tags[0]));
    old_stamp = put_head(1, at + 1, 10, 2);
    new_stamp = put_head(1, at + 3, 10, 2);
    wait_response(tags[0], at + 1, response);
    if (response == null || response.lost || response.data[44:13] != 32'h0)
      report_error("read in the cycle after a write of the same row did not return the old row");
    if (head_of(old_stamp).sampled || !head_of(new_stamp).sampled)
      report_error("lane 1 heads around a session write saw the wrong row");
    at = cycle + 10;
    void'(write_session(10, 1, 32'h0, 4'b0001, 8, 10, at));
    old_stamp = put_head(0, at + 1, 10, 2);
    new_stamp = put_head(1, at + 2, 10, 2);
    settle(20);
    if (!head_of(old_stamp).sampled || head_of(new_stamp).sampled)
      report_error("heads one and two cycles after a session write saw the wrong row");

    // UNKNOWN OPS, READ-ONLY AND UNMAPPED ADDRESSES
    foreach (unmapped[index]) begin
      cfg_read(unmapped[index], value, lost);
      if (lost)
        report_error($sformatf("read of unmapped 0x%04h lost", unmapped[index]));
    end
    foreach (unknown_ops[index])
      void'(put_command(0, unknown_ops[index], 16'h001, 64'h0, tags[0]));
    void'(cfg_write(16'h030, 64'h5));
    void'(cfg_write(16'h108, 64'h5));
    void'(cfg_write(STATUS, 64'h5));
    void'(cfg_write(16'h050, 64'h5));
    void'(cfg_write(16'h103, 64'h5));
    cfg_read(1, value, lost);
    checkpoint("configuration");

    // READS WHILE THE HOST HOLDS PUNT_READY LOW
    // Packets of eight words fill the punt FIFO exactly. Reads in successive cycles then stay held, four
    // at most, and the rest are dropped. The bench cannot see whether the stream had room for a first one,
    // so it checks that the kept reads are the first in command order and that the counter gives the rest.
    void'(write_session(4, 1, 32'hFFFF_FFFF, 4'b1000, 7, 4));
    ready_mode[PUNT] = READY_OFF;
    settle(10);
    for (int k = 0; k < 12; k++)
      void'(put_head(1, cycle + 10 + 12 * k, 4, 7));
    wait_lanes_idle();
    settle(200);
    at = reserve(0, 0);
    punt_log_kind.delete();
    punt_log_tag.delete();
    held_reads = 1;
    for (int k = 0; k < HELD_READS; k++)
      void'(put_command(at + k, 2, k < 2 ? 16'h020 + k : k, '0, tags[k]));
    settle(60);
    held_reads = 0;
    ready_mode[PUNT] = READY_ON;
    wait_lanes_idle();
    settle(400);
    kept = 0;
    for (int k = 0; k < HELD_READS; k++) begin
      response = response_by_tag[tags[k]];
      if (response.issue_cycle != at + k)
        report_error($sformatf("read %0d of the held group was not captured", k));
      else if (response.done && !response.lost)
        kept++;
    end
    for (int k = 0; k < HELD_READS; k++) begin
      position[k] = -1;
      foreach (punt_log_kind[index])
        if (punt_log_kind[index] == 2 && punt_log_tag[index] == tags[k])
          position[k] = index;
      if ((k < kept) != (position[k] >= 0))
        report_error($sformatf("held read %0d answered out of command order", k));
      if (k > 0 && k < kept && position[k] != position[k - 1] + 1)
        report_error($sformatf("held response %0d did not follow response %0d directly", k, k - 1));
    end
    copies_after = 0;
    if (kept > 0 && position[kept - 1] >= 0) begin
      for (int index = position[kept - 1] + 1; index < punt_log_kind.size(); index++)
        copies_after += int'(punt_log_kind[index] == 1);
      if (copies_after < 2)
        report_error("held responses waited behind the punt packets still queued");
    end
    $display("%0d of %0d reads kept while the punt stream was blocked", kept, HELD_READS);
    if (kept < 4 || kept == HELD_READS)
      report_error($sformatf("%0d of %0d reads kept while the punt stream was blocked", kept, HELD_READS));
    checkpoint("held responses");

    // A COUNT PAST 65,535
    // With mir2 stalled and its queue full, one-beat heads on lane 0 in every cycle are all dropped for want of
    // a credit, until the lane 0 credit-drop counter at 0x101 has passed 65,535. It must then give exactly the
    // heads that were not delivered.
    void'(write_session(11, 1, 32'hFFFF_FFFF, 4'b0100, 1, 11));
    ready_mode[2] = READY_OFF;
    settle(10);
    first_id = heads.size();
    at = cycle + 10;
    for (int k = 0; k < CARRY_HEADS; k++)
      void'(put_head(0, at + k, 11, 1));
    wait_lanes_idle();
    settle(40);
    ready_mode[2] = READY_ON;
    checkpoint("credit drops past 65,535");
    dropped = 0;
    for (int id = first_id; id < heads.size(); id++)
      if (heads[id].lane == 0 && heads[id].sampled && !heads[id].delivered[2])
        dropped++;
    if (dropped < 65536)
      report_error($sformatf("only %0d heads dropped for want of a credit, the count never passed 65,535", dropped));
    if (delta(16'h101) != dropped)
      report_error($sformatf("lane 0 credit drops read %0d after %0d heads were dropped", delta(16'h101), dropped));
  endtask

  // RANDOM STRESS
  // Odd seeds run mixed heads, and even seeds run short heads close together with more protocol faults.
  task automatic test_stress();
    int codes[$];
    bit short_heads = run_seed % 2 == 0;
    for (int s = 0; s < 12; s++) begin
      logic [31:0] thresholds[4] = '{32'hFFFF_FFFF, 32'h8000_0000, 32'h2000_0000, 32'h0};
      void'(write_session(s, chance(90), thresholds[random_range(0, 3)], 4'(random_range(chance(10) ? 0 : 1, 15)),
                          random_range(1, 8), s));
      codes.push_back(s);
    end
    codes.push_back(40);
    set_traffic(0, codes, 1, short_heads ? 3 : 11, 0, short_heads ? 3 : 10, 15, short_heads ? 10 : 5);
    codes.push_back(255);
    set_traffic(1, codes, 1, short_heads ? 3 : 11, 0, short_heads ? 3 : 10, 15, short_heads ? 10 : 5);
    idle_junk = 1;
    traffic_on = '{1, 1};
    for (int round = 0; round < 40; round++) begin
      logic [63:0] value;
      bit          lost;
      foreach (ready_mode[d]) begin
        ready_mode[d] = READY_RANDOM;
        ready_percent[d] = random_range(30, 100);
      end
      if (chance(60))
        void'(write_session(random_range(0, 11), chance(90), chance(50) ? 32'hFFFF_FFFF : random32(),
                            4'(random_range(0, 15)), random_range(1, 8), random_range(0, 63)));
      if (chance(20))
        void'(cfg_write(16'h020 + random_range(0, 1), 64'(random32())));
      if (chance(50))
        cfg_read(random_range(0, 11), value, lost);
      settle(random_range(300, 600));
    end
    stop_traffic();
    all_ready(READY_ON);
    idle_junk = 0;
    checkpoint("stress");
  endtask

  // RUN CONTROL

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin : run
    int unsigned name_sum = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    for (int index = 0; index < test_name.len(); index++)
      name_sum = name_sum * 31 + test_name[index];
    seed_random(run_seed ^ name_sum);

    bring_up();
    case (test_name)
      "workload":     test_workload();
      "main_reset":   test_main_reset();
      "host_reset":   test_host_reset();
      "switch_reset": test_switch_reset();
      "power":        test_power();
      "queue":        test_queue();
      "slots":        test_slots();
      "lfsr":         test_lfsr();
      "protocol":     test_protocol();
      "config":       test_config();
      "stress":       test_stress();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    settle(20);

    $display("test %s: %0d cycles, copies %0d %0d %0d %0d, %0d errors", test_name, cycle, copies_delivered[0],
             copies_delivered[1], copies_delivered[2], copies_delivered[3], error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  end

endmodule
