`timescale 1ns/1ps

module rdb_tb;
  import rdb_model_pkg::*;

  class rdb_grant;
    int granted;
    int availability [4];
    int weights [4];
    longint first;
    string where;
  endclass

  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_READ_CLEAR = 8'h03;
  localparam int OP_RAYGEN = 8'h04;
  localparam int OP_FLUSH = 8'h05;

  localparam int ADDR_ID = 16'h0000;
  localparam int ADDR_WEIGHTS = 16'h0008;
  localparam int ADDR_WATERMARK = 16'h0010;
  localparam int ADDR_IDLE_AGE = 16'h0018;
  localparam int ADDR_SPILL_BASE = 16'h0020;
  localparam int ADDR_STATUS = 16'h0028;
  localparam int ADDR_LOST = 16'h0030;
  localparam int ADDR_SLOTS = 16'h0040;
  localparam int ADDR_COUNTERS = 16'h0100;

  localparam int GEN_IDLE = 0;
  localparam int GEN_ROTATE = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_MISS = 3;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic trv0_valid;
  logic trv0_ready;
  logic [63:0] trv0_record;
  logic [11:0] trv0_group;
  logic [1:0] trv0_kind;
  logic trv1_valid;
  logic trv1_ready;
  logic [63:0] trv1_record;
  logic [11:0] trv1_group;
  logic [1:0] trv1_kind;

  logic launch_valid;
  logic [1:0] launch_beat;
  logic launch_last;
  logic [1:0] launch_class;
  logic [3:0] launch_cu;
  logic [11:0] launch_group;
  logic [7:0] launch_lanes;
  logic [511:0] launch_data;
  logic [9:0] launch_credit;

  logic raster_valid;
  logic [127:0] raster_desc;
  logic raster_ready;

  logic cmd_valid;
  logic cmd_ready;
  logic cmd_last;
  logic [63:0] cmd_data;
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_last;
  logic [63:0] rsp_data;

  logic fab_req_valid;
  logic fab_req_write;
  logic [39:0] fab_req_addr;
  logic [255:0] fab_req_data;
  logic fab_req_credit;
  logic fab_fill_valid;
  logic [255:0] fab_fill_data;
  logic fab_fill_credit;

  rdb dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .trv0_valid      (trv0_valid),
    .trv0_ready      (trv0_ready),
    .trv0_record     (trv0_record),
    .trv0_group      (trv0_group),
    .trv0_kind       (trv0_kind),
    .trv1_valid      (trv1_valid),
    .trv1_ready      (trv1_ready),
    .trv1_record     (trv1_record),
    .trv1_group      (trv1_group),
    .trv1_kind       (trv1_kind),
    .launch_valid    (launch_valid),
    .launch_beat     (launch_beat),
    .launch_last     (launch_last),
    .launch_class    (launch_class),
    .launch_cu       (launch_cu),
    .launch_group    (launch_group),
    .launch_lanes    (launch_lanes),
    .launch_data     (launch_data),
    .launch_credit   (launch_credit),
    .raster_valid    (raster_valid),
    .raster_desc     (raster_desc),
    .raster_ready    (raster_ready),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_last        (cmd_last),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_last        (rsp_last),
    .rsp_data        (rsp_data),
    .fab_req_valid   (fab_req_valid),
    .fab_req_write   (fab_req_write),
    .fab_req_addr    (fab_req_addr),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit),
    .fab_fill_valid  (fab_fill_valid),
    .fab_fill_data   (fab_fill_data),
    .fab_fill_credit (fab_fill_credit)
  );

  rdb_tb_units u_units (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .launch_valid  (launch_valid),
    .launch_beat   (launch_beat),
    .launch_last   (launch_last),
    .launch_cu     (launch_cu),
    .launch_credit (launch_credit)
  );

  rdb_tb_memory u_memory (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .core_rst_n      (core_rst_n),
    .fab_req_valid   (fab_req_valid),
    .fab_req_write   (fab_req_write),
    .fab_req_addr    (fab_req_addr),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit),
    .fab_fill_valid  (fab_fill_valid),
    .fab_fill_data   (fab_fill_data),
    .fab_fill_credit (fab_fill_credit)
  );

  // clocks
  real core_period = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever begin
      #0.749 fab_clk = 1;
      #0.750 fab_clk = 0;
    end
  end

  // models
  rdb_random random;
  rdb_records records;
  rdb_hit_model hits;
  rdb_miss_model misses;
  rdb_raygen_model raygen;
  rdb_raster_model raster;
  rdb_dispatch_model dispatch;
  rdb_port_counters ports;

`ifdef RDB_BINS
  localparam int BUILT_BINS = `RDB_BINS;
`else
  localparam int BUILT_BINS = 32;
`endif

  int bin_count = BUILT_BINS;
  int bin_entries = 2048 / BUILT_BINS;
  string test_name;
  int trace_group = -1;
  int unsigned seed = 1;

  // register shadow in packet order, and the values in force at the ports
  logic [15:0] shadow_weights;
  logic [6:0] shadow_watermark;
  logic [15:0] shadow_idle;
  logic [39:0] shadow_spill_base;
  bit shadow_spill_written;
  int shadow_slots [10];
  bit shadow_slots_written [10];
  int weights_now [4];
  logic [39:0] spill_base_now;
  bit spill_written_now;
  int lost_read_base;

  // traversal generators
  int gen_mode [2];
  int gen_left [2];
  int gen_base [2];
  int gen_groups [2];
  int gen_index [2];
  int gen_miss_percent [2];
  int gen_gap_percent [2];
  int gen_next_mode [2];
  int gen_next_base [2];
  int gen_next_groups [2];
  int gen_next_left [2];
  int queue_group [2][$];
  int queue_kind [2][$];
  bit presented [2];
  int unsigned present_seq [2];
  int present_group [2];
  int present_kind [2];
  logic trv_valid [2];
  logic [63:0] trv_record [2];
  logic [11:0] trv_group [2];
  logic [1:0] trv_kind [2];

  assign trv0_valid = trv_valid[0];
  assign trv0_record = trv_record[0];
  assign trv0_group = trv_group[0];
  assign trv0_kind = trv_kind[0];
  assign trv1_valid = trv_valid[1];
  assign trv1_record = trv_record[1];
  assign trv1_group = trv_group[1];
  assign trv1_kind = trv_kind[1];

  // raster and command drivers
  logic [127:0] raster_queue [$];
  int raster_percent;
  bit raster_presented;
  rdb_packet cmd_queue [$];
  rdb_packet rsp_expect [$];
  int cmd_word;
  int expected_upto;
  int cmd_gap_percent;
  bit cmd_presented;
  int rsp_ready_percent = 100;
  longint last_raygen_cycle = -1000;
  bit cmd_taken_before;

  // reset bookkeeping
  int core_low_edges;
  int core_release_edges;
  int fab_low_edges;
  int fab_release_edges;
  longint fab_reset_cycle = -100000;
  bit fab_second_mark;
  longint core_assert_fab_cycle = -100000;
  bit core_low_fab;

  // launch monitor
  bit wave_active;
  int wave_class;
  int wave_cu;
  int wave_group;
  int wave_beats;
  longint wave_first;
  logic [7:0] wave_lanes [4];
  logic [511:0] wave_data [4];
  longint last_launch_cycle;
  longint last_hit_beat = -100000;
  longint last_spill_word = -100000;
  rdb_grant deferred_grants [$];
  int class_waves [4];
  int partial_hit_waves;
  int hit_wave_groups [$];

  // flush bookkeeping
  bit flush_active;
  longint flush_taken;
  int flush_bound = -1;
  int flush_window;
  longint flush_bound_at = -1;
  longint flush_check_at = -1;
  longint flush_release_at = -1;
  int flushes_answered;
  bit bound_applies;
  longint flush_answer_cycle = -100000;
  longint flush_worst;

  // An ingress holds at most three records (port register and two skid entries). Records still
  // there when a FLUSH is parsed stay out of its snapshot however long they have waited.
  int unsigned ingress_recent [2][$];
  bit flush_held [int unsigned];

  // configuration effects at the edge after a write
  rdb_packet effect_packets [$];
  longint effect_cycles [$];

  // throughput window
  bit window_active;
  longint window_start;
  longint window_end;
  longint window_hits;
  longint window_misses;
  longint window_hit_waves;
  int window_stalls [2];
  int hits_accepted;

  // fabric port bookkeeping
  int slot_state [64];
  int slot_words [64];
  int slot_owner [64];
  logic [255:0] slot_image [64][8];
  int spill_images;
  int fill_reads;
  longint last_fill_read_cycle = -100000;
  int request_words;
  int fab_reads_total;
  bit expect_no_fab;
  bit expect_no_spill;

  // port 0 then port 1, as the block orders them
  function automatic bit trv_ready_of(int port);
    return port == 0 ? trv0_ready : trv1_ready;
  endfunction

  function automatic void reset_shadow();
    shadow_weights = 16'h1111;
    shadow_watermark = 7'(bin_count - 8);
    shadow_idle = 0;
    shadow_spill_base = 0;
    shadow_spill_written = 0;
    foreach (shadow_slots[n]) begin
      shadow_slots[n] = 0;
      shadow_slots_written[n] = 0;
    end
    weights_now = '{1, 1, 1, 1};
    spill_written_now = 0;
    spill_base_now = 0;
    lost_read_base = 0;
  endfunction

  function automatic void core_reset_model();
    judge_grants(1);
    last_hit_beat = -100000;
    if (hits != null) begin
      hits.check_structure(0);
      records.drop_all();
      hits.core_reset();
      hits.idle_age = 0;
      misses.core_reset();
      raygen.core_reset();
      raster.core_reset();
      dispatch.core_reset();
    end
    ports.core_reset(0);
    reset_shadow();
    foreach (cmd_queue[i]) begin
      cmd_queue[i].aborted = 1;
      cmd_queue[i].done = 1;
    end
    foreach (rsp_expect[i]) begin
      rsp_expect[i].aborted = 1;
      rsp_expect[i].done = 1;
    end
    cmd_queue.delete();
    rsp_expect.delete();
    expected_upto = 0;
    cmd_word = 0;
    cmd_presented = 0;
    effect_packets.delete();
    effect_cycles.delete();
    flush_active = 0;
    flush_bound_at = -1;
    flush_check_at = -1;
    flush_release_at = -1;
    ingress_recent[0].delete();
    ingress_recent[1].delete();
    flush_held.delete();
    wave_active = 0;
    raster_queue.delete();
    raster_presented = 0;
    for (int s = 0; s < 64; s++) begin
      slot_state[s] = 0;
      slot_words[s] = 0;
    end
  endfunction

  // traversal stimulus
  function automatic bit next_item(int port, output int group, output int kind);
    if (queue_group[port].size() > 0) begin
      group = queue_group[port].pop_front();
      kind = queue_kind[port].pop_front();
      return 1;
    end
    if (gen_left[port] == 0 && gen_next_mode[port] != GEN_IDLE) begin
      gen_mode[port] = gen_next_mode[port];
      gen_base[port] = gen_next_base[port];
      gen_groups[port] = gen_next_groups[port];
      gen_left[port] = gen_next_left[port];
      gen_index[port] = 0;
      gen_next_mode[port] = GEN_IDLE;
    end
    if (gen_mode[port] == GEN_IDLE || gen_left[port] == 0)
      return 0;
    if (gen_gap_percent[port] > 0 && random.below(100) < gen_gap_percent[port])
      return 0;
    if (gen_left[port] > 0)
      gen_left[port]--;
    kind = random.range(1, 3);
    case (gen_mode[port])
      GEN_ROTATE: begin
        group = gen_base[port] + (2 * gen_index[port] + port) % gen_groups[port];
        gen_index[port]++;
      end
      GEN_RANDOM: begin
        group = gen_base[port] + random.below(gen_groups[port]);
        if (random.below(100) < gen_miss_percent[port])
          kind = 0;
      end
      default: begin
        group = random.below(4096);
        kind = 0;
      end
    endcase
    return 1;
  endfunction

  function automatic void accept_trv(int port);
    if (trace && present_group[port] == trace_group)
      $display("TRACE %0d accept port %0d group %0d kind %0d record %0d", cycle, port, present_group[port],
               present_kind[port], present_seq[port]);
    void'(records.create_with(present_seq[port], present_kind[port] != 0, present_group[port], port));
    ingress_recent[port].push_back(present_seq[port]);
    if (ingress_recent[port].size() > 3)
      void'(ingress_recent[port].pop_front());
    if (present_kind[port] == 0) begin
      misses.accept(present_seq[port]);
      if (window_active)
        window_misses++;
    end else begin
      hits.accept(present_seq[port], present_group[port]);
      hits_accepted++;
      if (window_active)
        window_hits++;
    end
  endfunction

  // command packets
  function automatic bit address_readable(int address);
    if (address inside {ADDR_ID, ADDR_WEIGHTS, ADDR_WATERMARK, ADDR_IDLE_AGE, ADDR_SPILL_BASE, ADDR_STATUS, ADDR_LOST})
      return 1;
    if (address >= ADDR_SLOTS && address < ADDR_SLOTS + 80 && address % 8 == 0)
      return 1;
    if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 10 * 32 && address % 32 inside {0, 8, 16})
      return 1;
    return 0;
  endfunction

  function automatic rdb_packet make_write(int address, logic [63:0] data);
    rdb_packet packet = new();
    packet.words = '{{8'(OP_WRITE), 40'd0, 16'(address)}, data};
    packet.lasts = '{0, 1};
    packet.opcode = OP_WRITE;
    packet.address = address;
    packet.name = $sformatf("WRITE %h", address);
    return packet;
  endfunction

  function automatic rdb_packet make_read(int address, bit clear);
    rdb_packet packet = new();
    packet.words = '{{8'(clear ? OP_READ_CLEAR : OP_READ), 40'd0, 16'(address)}};
    packet.lasts = '{1};
    packet.opcode = clear ? OP_READ_CLEAR : OP_READ;
    packet.address = address;
    packet.name = $sformatf("%s %h", clear ? "READ_CLEAR" : "READ", address);
    return packet;
  endfunction

  function automatic rdb_packet make_raygen(int group, int count, logic [31:0] base);
    rdb_packet packet = new();
    packet.words = '{{8'(OP_RAYGEN), 12'd0, 12'(group), 16'd0, 16'(count)}, {32'd0, base}};
    packet.lasts = '{0, 1};
    packet.opcode = OP_RAYGEN;
    packet.address = count & 16'hffff;
    packet.name = $sformatf("RAYGEN group %0d count %0d", group, count);
    return packet;
  endfunction

  function automatic rdb_packet make_flush();
    rdb_packet packet = new();
    packet.words = '{{8'(OP_FLUSH), 56'd0}};
    packet.lasts = '{1};
    packet.opcode = OP_FLUSH;
    packet.name = "FLUSH";
    return packet;
  endfunction

  function automatic rdb_packet make_malformed(int opcode, int length, int last_at);
    rdb_packet packet = new();
    for (int i = 0; i < length; i++) begin
      packet.words.push_back(i == 0 ? {8'(opcode), 40'd0, 16'h0008} : random.word());
      packet.lasts.push_back(i == last_at);
    end
    packet.opcode = opcode;
    packet.address = 16'h0008;
    packet.malformed = 1;
    packet.name = $sformatf("malformed opcode %h, %0d words", opcode, length);
    return packet;
  endfunction

  // expected status and data, from the registers as the packets before this one leave them
  function automatic void expect_packet(rdb_packet packet);
    int address;
    logic [63:0] data;
    address = packet.address;
    if (packet.malformed) begin
      packet.expected_status = 3;
      packet.response_words = 1;
      return;
    end
    case (packet.opcode)
      OP_WRITE: begin
        data = packet.words[1];
        packet.response_words = 1;
        if (address == ADDR_WEIGHTS) begin
          packet.expected_status = 0;
          shadow_weights = data[15:0];
        end else if (address == ADDR_WATERMARK) begin
          packet.expected_status = 0;
          shadow_watermark = data[6:0];
        end else if (address == ADDR_IDLE_AGE) begin
          packet.expected_status = 0;
          shadow_idle = data[15:0];
        end else if (address == ADDR_SPILL_BASE) begin
          packet.expected_status = shadow_spill_written ? 1 : 0;
          if (!shadow_spill_written)
            shadow_spill_base = {data[39:8], 8'd0};
          shadow_spill_written = 1;
        end else if (address >= ADDR_SLOTS && address < ADDR_SLOTS + 80 && address % 8 == 0) begin
          int unit;
          unit = (address - ADDR_SLOTS) / 8;
          packet.expected_status = shadow_slots_written[unit] ? 1 : 0;
          if (!shadow_slots_written[unit])
            shadow_slots[unit] = data[7:0];
          shadow_slots_written[unit] = 1;
        end else
          packet.expected_status = 2;
      end
      OP_READ, OP_READ_CLEAR: begin
        if (!address_readable(address)) begin
          packet.expected_status = 2;
          packet.response_words = 2;
          return;
        end
        packet.expected_status = 0;
        packet.response_words = 2;
        if (packet.fixed)
          return;
        packet.check_data = 1;
        packet.data_mask = '1;
        case (address)
          ADDR_ID: packet.data_expected = {32'd0, 8'(bin_count), 8'd1, 16'h5244};
          ADDR_WEIGHTS: packet.data_expected = {48'd0, shadow_weights};
          ADDR_WATERMARK: packet.data_expected = {57'd0, shadow_watermark};
          ADDR_IDLE_AGE: packet.data_expected = {48'd0, shadow_idle};
          ADDR_SPILL_BASE: packet.data_expected = shadow_spill_written ? {24'd0, shadow_spill_base[39:8], 7'd0, 1'b1} : 64'd0;
          ADDR_STATUS, ADDR_LOST: packet.check_data = 0;
          default: begin
            if (address < ADDR_COUNTERS) begin
              int unit;
              unit = (address - ADDR_SLOTS) / 8;
              packet.data_expected = {47'd0, shadow_slots_written[unit], 8'd0, 8'(shadow_slots[unit])};
              packet.data_mask = {47'd0, 1'b1, 8'd0, 8'hff};
              packet.data_mask[63:17] = '1;
            end else if ((address - ADDR_COUNTERS) / 32 < 4) begin
              packet.counter_queue = (address - ADDR_COUNTERS) / 32;
              packet.counter_kind = ((address - ADDR_COUNTERS) % 32) / 8;
              packet.clear = packet.opcode == OP_READ_CLEAR;
            end else
              packet.check_data = 0;
          end
        endcase
      end
      OP_RAYGEN, OP_FLUSH: begin
        packet.expected_status = 0;
        packet.response_words = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_response(rdb_packet packet);
    logic [63:0] header;
    logic [7:0] opcode;
    int status;
    string where;
    where = $sformatf("response to %s", packet.name);
    header = packet.response[0];
    opcode = packet.malformed ? 8'hff : 8'(packet.opcode | 8'h80);
    status = header[55:48];
    if (header[63:56] != opcode)
      fail($sformatf("%s: opcode %h, expected %h", where, header[63:56], opcode));
    if (packet.expected_status >= 0 && status != packet.expected_status)
      fail($sformatf("%s: status %0d, expected %0d", where, status, packet.expected_status));
    if (header[47:16] != 0)
      fail($sformatf("%s: header bits 47 to 16 are %h", where, header[47:16]));
    if (header[15:0] != packet.words[0][15:0])
      fail($sformatf("%s: bits 15 to 0 are %h, the request header's are %h", where, header[15:0], packet.words[0][15:0]));
    if (packet.response.size() != packet.response_words)
      fail($sformatf("%s: %0d words, expected %0d", where, packet.response.size(), packet.response_words));
    if (packet.response.size() == 2) begin
      logic [63:0] data;
      data = packet.response[1];
      if (status != 0 && data != 0)
        fail($sformatf("%s: data %h with status %0d", where, data, status));
      if (status == 0 && packet.check_data) begin
        if (packet.data_tolerance > 0) begin
          if (data > packet.data_expected || data + packet.data_tolerance < packet.data_expected)
            fail($sformatf("%s: data %0d, expected %0d less at most %0d", where, data, packet.data_expected,
                           packet.data_tolerance));
        end else if ((data & packet.data_mask) != (packet.data_expected & packet.data_mask))
          fail($sformatf("%s: data %h, expected %h under mask %h", where, data, packet.data_expected, packet.data_mask));
      end
    end
    if (packet.opcode == OP_FLUSH && !packet.malformed)
      flush_answered();
  endfunction

  // effects of a packet once its last word is taken
  function automatic void packet_taken(rdb_packet packet);
    logic [63:0] data;
    if (packet.malformed)
      return;
    case (packet.opcode)
      OP_WRITE:
        if (packet.expected_status == 0) begin
          effect_packets.push_back(packet);
          effect_cycles.push_back(cycle + 1);
        end
      OP_RAYGEN: begin
        data = packet.words[0];
        raygen.accept(data[43:32], data[15:0], packet.words[1][31:0]);
        last_raygen_cycle = cycle;
      end
      OP_FLUSH: flush_started();
      default: ;
    endcase
  endfunction

  function automatic void apply_effect(rdb_packet packet);
    logic [63:0] data;
    int address;
    data = packet.words[1];
    address = packet.address;
    if (address == ADDR_WEIGHTS)
      weights_now = '{int'(data[3:0]), int'(data[7:4]), int'(data[11:8]), int'(data[15:12])};
    else if (address == ADDR_IDLE_AGE)
      hits.idle_age = data[15:0];
    else if (address == ADDR_SPILL_BASE) begin
      spill_base_now = {data[39:8], 8'd0};
      spill_written_now = 1;
    end else if (address >= ADDR_SLOTS && address < ADDR_SLOTS + 80) begin
      int unit;
      unit = (address - ADDR_SLOTS) / 8;
      dispatch.slots_written(unit, data[7:0]);
      u_units.capacity[unit] = data[7:0];
    end
  endfunction

  function automatic void flush_started();
    flush_active = 1;
    flush_taken = cycle;
    flush_bound = -1;
    flush_bound_at = cycle + 16;
    bound_applies = u_memory.fill_delay_high + 8 * (u_memory.beat_gap_high + 1) <= 64;
    for (int n = 0; n < 10; n++)
      if (u_units.hold[n])
        bound_applies = 0;
    flush_release_at = -1;
    hits.open_cut_window(cycle - 4, cycle + 48);
    flush_held.delete();
    foreach (ingress_recent[p])
      foreach (ingress_recent[p][i]) begin
        int unsigned seq;
        seq = ingress_recent[p][i];
        if (records.entries[seq].state == PENDING) begin
          flush_held[seq] = 1;
          if (records.entries[seq].hit)
            hits.open_cut_window(records.entries[seq].cycle, records.entries[seq].cycle);
        end
      end
    misses.partial_from.push_back(cycle);
    misses.partial_to.push_back(64'h7fff_ffff_ffff);
    flush_window = misses.partial_to.size() - 1;
  endfunction

  function automatic void flush_answered();
    longint taken;
    taken = cycle - flush_taken;
    flushes_answered++;
    flush_answer_cycle = cycle;
    if (taken > flush_worst)
      flush_worst = taken;
    if (flush_bound >= 0 && taken > flush_bound && bound_applies)
      fail($sformatf("FLUSH answered %0d cycles after it was taken, over its bound of %0d", taken, flush_bound));
    misses.partial_to[flush_window] = cycle + 8;
    flush_check_at = cycle + 8;
    flush_release_at = cycle + 8;
  endfunction

  // everything in the flush's snapshot must have launched by its response
  function automatic void flush_snapshot_check();
    int late;
    foreach (records.entries[seq])
      if (records.entries[seq].state == PENDING && records.entries[seq].epoch == records.epoch &&
          records.entries[seq].cycle <= flush_taken - 8 && !records.entries[seq].loss_eligible &&
          !flush_held.exists(seq)) begin
        late++;
        if (late <= 3)
          fail($sformatf("%s record %0d (group %0d), accepted at cycle %0d, had not launched when the FLUSH taken at cycle %0d answered",
                         records.entries[seq].hit ? "hit" : "miss", seq, records.entries[seq].group,
                         records.entries[seq].cycle, flush_taken));
      end
    foreach (raygen.queue[i])
      if (raygen.queue[i].accepted <= flush_taken)
        fail($sformatf("ray-generation descriptor of group %0d queued mark the FLUSH still has waves", raygen.queue[i].group));
  endfunction

  function automatic bit held_records_pending();
    foreach (flush_held[seq])
      if (records.entries[seq].state == PENDING && records.entries[seq].epoch == records.epoch)
        return 1;
    return 0;
  endfunction

  // launch port
  function automatic void wave_complete();
    if (trace)
      $display("TRACE %0d wave class %0d unit %0d group %0d lanes %h %h %h %h first %0d", cycle, wave_class, wave_cu,
               wave_group, wave_lanes[0], wave_lanes[1], wave_lanes[2], wave_lanes[3], wave_first);
    class_waves[wave_class]++;
    case (wave_class)
      0: begin
        int mark;
        mark = hits.full_waves_launched;
        hits.observe(wave_group, wave_lanes, wave_data, wave_first, wave_cu);
        if (hits.full_waves_launched == mark)
          partial_hit_waves++;
      end
      1: misses.observe(wave_group, wave_lanes, wave_data, wave_first);
      2: raygen.observe(wave_group, wave_lanes, wave_data, wave_first);
      default: raster.observe(wave_group, wave_lanes[0], wave_data[0], wave_first);
    endcase
  endfunction

  function automatic bit cut_possible();
    foreach (hits.cut_from[i])
      if (hits.cut_from[i] <= cycle && hits.cut_to[i] >= cycle - 40)
        return 1;
    return flush_active || cycle - flush_answer_cycle < 400 || hits.idle_age != 0 || cycle - fab_reset_cycle < 400;
  endfunction

  // A full bin is certainly waiting only when nothing else may hold the bank reads that form its
  // wave: no fill, no flush snapshot (whose waves go first), no hit wave formed just before it and
  // no spill, whose reads come before its words reach the port. The class is judged 48 cycles late
  // so that the spill words of that window have been seen.
  function automatic void judge_grant(rdb_grant grant);
    if (grant.availability[0] == AVAIL_YES && last_spill_word >= grant.first - 48)
      grant.availability[0] = AVAIL_UNKNOWN;
    dispatch.grant_class(grant.granted, grant.availability, grant.weights, grant.where);
  endfunction

  function automatic void judge_grants(bit all);
    while (deferred_grants.size() > 0 && (all || deferred_grants[0].first + 48 <= cycle))
      judge_grant(deferred_grants.pop_front());
  endfunction

  function automatic void wave_start();
    rdb_grant grant;
    string where;
    where = $sformatf("grant of class %0d to unit %0d, first beat at cycle %0d", launch_class, launch_cu, cycle);
    grant = new();
    grant.granted = launch_class;
    grant.first = cycle;
    grant.where = where;
    grant.weights = weights_now;
    grant.availability[0] = hits.availability(cycle - 4, cut_possible());
    if (grant.availability[0] == AVAIL_YES &&
        (u_memory.pending_beats > 0 || cycle - last_fill_read_cycle < 400 || hits.live_slots() > 0 || flush_active ||
         cycle - last_hit_beat < 18))
      grant.availability[0] = AVAIL_UNKNOWN;
    grant.availability[1] = misses.availability(cycle - 4, flush_active);
    grant.availability[2] = raygen.availability(cycle - 4, last_raygen_cycle);
    grant.availability[3] = raster.availability(cycle - 4);
    deferred_grants.push_back(grant);
    dispatch.grant_unit(launch_cu, cycle, where);
    if (launch_class == 0) begin
      last_hit_beat = cycle;
      hits.first_beat(launch_group);
      hit_wave_groups.push_back(launch_group);
      if (window_active)
        window_hit_waves++;
    end
  endfunction

  function automatic void launch_monitor();
    if (!launch_valid) begin
      if (wave_active) begin
        fail($sformatf("wave of class %0d stopped after %0d beats", wave_class, wave_beats));
        wave_active = 0;
      end
      return;
    end
    last_launch_cycle = cycle;
    if (launch_beat == 0) begin
      if (wave_active)
        fail($sformatf("beat 0 at cycle %0d while the previous wave has no last beat", cycle));
      wave_active = 1;
      wave_class = launch_class;
      wave_cu = launch_cu;
      wave_group = launch_group;
      wave_beats = 0;
      wave_first = cycle;
      for (int k = 0; k < 4; k++) begin
        wave_lanes[k] = 0;
        wave_data[k] = '0;
      end
      wave_start();
    end else if (!wave_active) begin
      fail($sformatf("beat %0d at cycle %0d without beat 0", launch_beat, cycle));
      return;
    end
    if (launch_beat != wave_beats)
      fail($sformatf("beat %0d at cycle %0d, expected beat %0d", launch_beat, cycle, wave_beats));
    if (launch_class != wave_class || launch_cu != wave_cu || launch_group != wave_group)
      fail($sformatf("class, unit or group changed within a wave at cycle %0d", cycle));
    wave_lanes[wave_beats % 4] = launch_lanes;
    wave_data[wave_beats % 4] = launch_data;
    wave_beats++;
    if (wave_class == 3) begin
      if (!launch_last)
        fail($sformatf("raster wave at cycle %0d has no last on its single beat", cycle));
      wave_active = 0;
      wave_complete();
    end else if (wave_beats == 4) begin
      if (!launch_last)
        fail($sformatf("beat 3 at cycle %0d without launch_last", cycle));
      wave_active = 0;
      wave_complete();
    end else if (launch_last) begin
      fail($sformatf("launch_last on beat %0d at cycle %0d", launch_beat, cycle));
      wave_active = 0;
    end
  endfunction

  // core domain: monitors first, then the next values of every driven input
  always @(posedge core_clk) begin
    bit in_reset;
    cycle++;
    in_reset = !core_rst_n;
    if (in_reset) begin
      core_release_edges = 0;
      core_low_edges++;
      if (core_low_edges == 1)
        core_reset_model();
    end else begin
      core_release_edges++;
      core_low_edges = 0;
    end

    // outputs while the core side is in reset, and readies at the first edge after it
    // a reset takes effect two edges after its port changes, so outputs fall from the fourth low edge
    if ((in_reset && core_low_edges >= 4) || (!in_reset && core_release_edges <= 3)) begin
      if (trv0_ready || trv1_ready || raster_ready || cmd_ready)
        fail($sformatf("a ready is high at core edge %0d of reset (%0d after release)", core_low_edges, core_release_edges));
      if (launch_valid || rsp_valid)
        fail("launch_valid or rsp_valid is high while the core side is in reset");
    end
    if (!in_reset && core_release_edges == 4 && !(trv0_ready && trv1_ready && raster_ready && cmd_ready))
      fail($sformatf("readies %b%b%b%b at the fourth edge after core reset", trv0_ready, trv1_ready, raster_ready, cmd_ready));

    if (!in_reset && core_release_edges >= 3) begin
      ports.sample(0, trv0_valid, trv0_ready);
      ports.sample(1, trv1_valid, trv1_ready);
      ports.sample(2, raster_valid, raster_ready);
      ports.sample(3, cmd_valid, cmd_ready);
      for (int n = 0; n < 10; n++)
        if (launch_credit[n])
          dispatch.credit(n);
    end

    for (int p = 0; p < 2; p++)
      if (window_active && trv_valid[p] && !trv_ready_of(p)) begin
        window_stalls[p]++;
        if (window_stalls[0] + window_stalls[1] <= 6)
          note($sformatf("port %0d ready low with a hit offered", p));
      end

    for (int p = 0; p < 2; p++)
      if (trv_valid[p] && trv_ready_of(p)) begin
        if (!in_reset)
          accept_trv(p);
        presented[p] = 0;
      end

    if (raster_valid && raster_ready) begin
      if (!in_reset)
        raster.accept(raster_desc);
      raster_presented = 0;
      if (raster_queue.size() > 0)
        void'(raster_queue.pop_front());
    end

    while (expected_upto < cmd_queue.size()) begin
      expect_packet(cmd_queue[expected_upto]);
      expected_upto++;
    end

    if (!in_reset && cmd_taken_before && cmd_ready)
      fail($sformatf("cmd_ready is high at edge %0d, the cycle after a command word was taken", cycle));
    cmd_taken_before = cmd_valid && cmd_ready && !in_reset;

    if (cmd_valid && cmd_ready && !in_reset && cmd_queue.size() > 0) begin
      rdb_packet packet;
      packet = cmd_queue[0];
      if (cmd_word == 0) begin
        packet.header_cycle = cycle;
        if (packet.counter_queue >= 0) begin
          packet.data_expected = ports.value(packet.counter_queue, packet.counter_kind);
          if (ports.uncertain[packet.counter_queue][packet.counter_kind])
            packet.data_tolerance = 4;
          if (packet.clear) begin
            ports.clear(packet.counter_queue, packet.counter_kind);
            ports.uncertain[packet.counter_queue][packet.counter_kind] = 0;
          end
        end
        rsp_expect.push_back(packet);
      end
      cmd_word++;
      cmd_presented = 0;
      if (cmd_word == packet.words.size()) begin
        packet.last_cycle = cycle;
        if (trace)
          $display("TRACE %0d taken %s", cycle, packet.name);
        packet_taken(packet);
        void'(cmd_queue.pop_front());
        expected_upto--;
        cmd_word = 0;
      end
    end

    // the first response word is offered five edges after the packet's last word at the earliest
    if (rsp_valid && !in_reset && rsp_expect.size() > 0 && rsp_expect[0].response.size() == 0 &&
        (rsp_expect[0].last_cycle < 0 || cycle < rsp_expect[0].last_cycle + 5))
      fail($sformatf("response to %s offered at edge %0d, its last word was taken at edge %0d", rsp_expect[0].name,
                     cycle, rsp_expect[0].last_cycle));
    if (rsp_valid && !in_reset && rsp_expect.size() == 0 && core_release_edges > 3)
      fail($sformatf("rsp_valid at edge %0d with no packet outstanding", cycle));

    if (rsp_valid && rsp_ready && !in_reset) begin
      if (rsp_expect.size() == 0)
        fail($sformatf("response word %h with no packet outstanding", rsp_data));
      else begin
        rdb_packet packet;
        packet = rsp_expect[0];
        packet.response.push_back(rsp_data);
        if (rsp_last) begin
          packet.response_cycle = cycle;
          if (trace)
            $display("TRACE %0d response to %s: %h %h", cycle, packet.name, packet.response[0],
                     packet.response.size() > 1 ? packet.response[1] : 64'd0);
          check_response(packet);
          packet.done = 1;
          void'(rsp_expect.pop_front());
        end else if (packet.response.size() >= 2) begin
          fail($sformatf("response to %s runs past two words without rsp_last", packet.name));
          packet.done = 1;
          void'(rsp_expect.pop_front());
        end
      end
    end

    if (!in_reset)
      launch_monitor();
    else
      wave_active = 0;
    judge_grants(0);

    while (effect_cycles.size() > 0 && effect_cycles[0] <= cycle) begin
      apply_effect(effect_packets.pop_front());
      void'(effect_cycles.pop_front());
    end
    if (flush_bound_at == cycle) begin
      int waves;
      waves = hits.pending_waves() + (misses.queue.size() + 31) / 32 + raygen.waves_pending() + 2;
      flush_bound = 16 * waves + 128 * (hits.live_slots() + 1);
    end
    if (flush_check_at == cycle)
      flush_snapshot_check();
    if (flush_release_at == cycle)
      flush_active = 0;
    if (!fab_second_mark && cycle == fab_reset_cycle + 12) begin
      hits.fabric_reset(0);
      fab_second_mark = 1;
    end

    // next inputs
    for (int p = 0; p < 2; p++) begin
      if (!presented[p]) begin
        int group;
        int kind;
        if (next_item(p, group, kind)) begin
          presented[p] = 1;
          present_seq[p] = records.allocate();
          present_group[p] = group;
          present_kind[p] = kind;
        end
      end
      trv_valid[p] <= presented[p];
      trv_record[p] <= presented[p] ? record_of(present_seq[p]) : random.word();
      trv_group[p] <= presented[p] ? 12'(present_group[p]) : 12'(random.next());
      trv_kind[p] <= presented[p] ? 2'(present_kind[p]) : 2'(random.next());
    end

    if (!raster_presented && raster_percent > 0 && raster_queue.size() < 2 && random.below(100) < raster_percent)
      raster_queue.push_back({random.word(), random.word()});
    raster_presented = raster_queue.size() > 0;
    raster_valid <= raster_presented;
    raster_desc <= raster_presented ? raster_queue[0] : {random.word(), random.word()};

    if (!cmd_presented && cmd_queue.size() > 0 && (cmd_gap_percent == 0 || random.below(100) >= cmd_gap_percent))
      cmd_presented = 1;
    cmd_valid <= cmd_presented;
    cmd_data <= cmd_presented ? cmd_queue[0].words[cmd_word] : random.word();
    cmd_last <= cmd_presented ? cmd_queue[0].lasts[cmd_word] : random.below(2) == 1;
    rsp_ready <= rsp_ready_percent >= 100 || random.below(100) < rsp_ready_percent;
  end

  // fabric domain: every request word is checked against the spill layout
  always @(posedge fab_clk) begin
    bit in_reset;
    fab_cycle++;
    in_reset = !fab_rst_n;
    if (in_reset) begin
      fab_release_edges = 0;
      fab_low_edges++;
      if (fab_low_edges == 1 && hits != null) begin
        hits.fabric_reset(1);
        fab_reset_cycle = cycle;
        fab_second_mark = 0;
        for (int s = 0; s < 64; s++) begin
          slot_state[s] = 0;
          slot_words[s] = 0;
        end
      end
    end else begin
      fab_release_edges++;
      fab_low_edges = 0;
    end
    if (!core_rst_n && !core_low_fab)
      core_assert_fab_cycle = fab_cycle;
    core_low_fab = !core_rst_n;
    if (!core_rst_n && fab_cycle == core_assert_fab_cycle + 10)
      for (int s = 0; s < 64; s++) begin
        slot_state[s] = 0;
        slot_words[s] = 0;
      end

    if ((in_reset && fab_low_edges >= 4) || (!in_reset && fab_release_edges <= 3))
      if (fab_req_valid || fab_fill_credit)
        fail($sformatf("fab_req_valid or fab_fill_credit high at fabric edge %0d of reset", fab_low_edges));

    if (trace && fab_fill_valid)
      $display("TRACE %0d fill beat (fabric %0d)", cycle, fab_cycle);
    if (trace && fab_fill_credit)
      $display("TRACE %0d fill credit (fabric %0d)", cycle, fab_cycle);
    if (fab_req_valid && !in_reset)
      check_request();
  end

  function automatic void check_request();
    longint offset;
    int slot;
    int word;
    begin
      request_words++;
      if (trace)
        $display("TRACE %0d request %s %h (fabric %0d)", cycle, fab_req_write ? "write" : "read", fab_req_addr, fab_cycle);
      if (!core_rst_n && fab_cycle > core_assert_fab_cycle + 10)
        fail($sformatf("request word at fabric cycle %0d while the core side is in reset", fab_cycle));
      if (expect_no_fab)
        fail($sformatf("request word at fabric cycle %0d (address %h) while SPILL_BASE is unwritten", fab_cycle, fab_req_addr));
      if (expect_no_spill)
        fail($sformatf("spill traffic at fabric cycle %0d in a workload with fewer groups than bins", fab_cycle));
      offset = longint'(fab_req_addr) - longint'(spill_base_now);
      slot = int'(offset / 256);
      word = int'((offset % 256) / 32);
      if (fab_req_addr[4:0] != 0)
        fail($sformatf("request address %h is not 32-byte aligned", fab_req_addr));
      else if (!spill_written_now || offset < 0 || offset >= 64 * 256)
        fail($sformatf("request address %h outside the 64 slots at SPILL_BASE %h", fab_req_addr, spill_base_now));
      else if (fab_cycle <= core_assert_fab_cycle + 10)
        ;
      else if (fab_req_write) begin
        last_spill_word = cycle;
        if (slot_state[slot] == 1)
          fail($sformatf("spill write to slot %0d, whose image has not been read back", slot));
        else if (word != slot_words[slot])
          fail($sformatf("spill word %0d of slot %0d, expected word %0d", word, slot, slot_words[slot]));
        else begin
          slot_image[slot][word] = fab_req_data;
          slot_words[slot]++;
          if (slot_words[slot] == 8) begin
            slot_state[slot] = 1;
            slot_words[slot] = 0;
            spill_images++;
            hits.observe_spill(slot, slot_image[slot], bin_count == 32);
            slot_owner[slot] = hits.last_spill_group;
          end
        end
      end else begin
        fab_reads_total++;
        if (fab_req_data != '0)
          fail($sformatf("fill read to %h carries nonzero data", fab_req_addr));
        if (word != 0)
          fail($sformatf("fill read to %h is not at a slot's first word", fab_req_addr));
        else if (slot_state[slot] != 1)
          fail($sformatf("fill read of slot %0d, which holds no complete image", slot));
        else begin
          slot_state[slot] = 0;
          fill_reads++;
          last_fill_read_cycle = cycle;
          hits.observe_fill_read(slot);
        end
      end
    end
  endfunction

  // test steps
  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_tick(int count = 1);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic send(rdb_packet packet);
    cmd_queue.push_back(packet);
  endtask

  task automatic wait_packet(rdb_packet packet, int limit = 20000);
    int waited;
    while (!packet.done) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response to %s within %0d cycles", packet.name, limit));
        packet.done = 1;
        return;
      end
    end
  endtask

  task automatic write_register(int address, logic [63:0] data);
    rdb_packet packet;
    packet = make_write(address, data);
    send(packet);
    wait_packet(packet);
  endtask

  task automatic read_register(int address, output logic [63:0] data, input bit clear = 0);
    rdb_packet packet;
    packet = make_read(address, clear);
    send(packet);
    wait_packet(packet);
    data = packet.response.size() > 1 ? packet.response[1] : 64'd0;
  endtask

  task automatic expect_register(int address, logic [63:0] value, logic [63:0] mask = '1, input bit clear = 0);
    rdb_packet packet;
    packet = make_read(address, clear);
    packet.fixed = 1;
    packet.check_data = 1;
    packet.data_expected = value;
    packet.data_mask = mask;
    send(packet);
    wait_packet(packet);
  endtask

  task automatic flush();
    rdb_packet packet;
    packet = make_flush();
    send(packet);
    wait_packet(packet, 30000);
  endtask

  task automatic push_hit(int port, int group, int kind = 1);
    queue_group[port].push_back(group);
    queue_kind[port].push_back(kind);
  endtask

  task automatic push_pair(int group);
    push_hit(0, group, 1);
    push_hit(1, group, 2);
  endtask

  task automatic push_hits(int group, int count);
    for (int i = 0; i < count; i++)
      push_hit(i % 2, group, 1 + i % 3);
  endtask

  task automatic wait_ingress(int limit = 40000);
    int waited;
    while (queue_group[0].size() > 0 || queue_group[1].size() > 0 || presented[0] || presented[1]) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("traversal stimulus was not taken");
        return;
      end
    end
  endtask

  task automatic wait_launch_idle(int quiet = 40, int limit = 40000);
    int waited;
    while (cycle - last_launch_cycle < quiet) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("the launch port did not go idle");
        return;
      end
    end
  endtask

  task automatic wait_group(int group, int limit = 20000);
    int waited;
    while (hits.groups.exists(group) && hits.groups[group].pending > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d records of group %0d never launched", hits.groups[group].pending, group));
        return;
      end
    end
  endtask

  task automatic wait_spills(int count, int limit = 20000);
    int waited;
    while (spill_images < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("spill image %0d never completed", count));
        return;
      end
    end
  endtask

  task automatic wait_hit_waves(int count, int limit = 20000);
    int waited;
    while (class_waves[0] < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("hit wave %0d never launched", count));
        return;
      end
    end
  endtask

  task automatic wait_fill_reads(int count, int limit = 20000);
    int waited;
    while (fill_reads < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("fill read %0d never issued", count));
        return;
      end
    end
  endtask

  task automatic wait_beats(int count, int limit = 20000);
    int waited;
    while (u_memory.beats_delivered < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("fill beat %0d never delivered", count));
        return;
      end
    end
  endtask

  task automatic core_reset(int length = 6);
    @(negedge core_clk);
    core_rst_n = 0;
    tick(length);
    core_rst_n = 1;
    tick(6);
  endtask

  task automatic fab_reset(int length = 8);
    @(negedge fab_clk);
    fab_rst_n = 0;
    fab_tick(length);
    fab_rst_n = 1;
    fab_tick(6);
  endtask

  task automatic write_slots(int value);
    for (int n = 0; n < 10; n++)
      write_register(ADDR_SLOTS + 8 * n, value);
  endtask

  task automatic write_spill_base();
    logic [39:0] base;
    base = {random.next(), 8'd0};
    base[39:38] = 2'b10;
    write_register(ADDR_SPILL_BASE, {24'd0, base});
  endtask

  task automatic identify();
    rdb_packet packet;
    packet = make_read(ADDR_ID, 0);
    packet.fixed = 1;
    packet.check_data = 1;
    packet.data_expected = {32'd0, 8'(bin_count), 8'd1, 16'h5244};
    send(packet);
    wait_packet(packet);
  endtask

  task automatic start(bit slots = 1, bit spill = 1);
    core_rst_n = 0;
    fab_rst_n = 0;
    tick(8);
    fab_rst_n = 1;
    core_rst_n = 1;
    tick(12);
    identify();
    if (spill)
      write_spill_base();
    if (slots)
      write_slots(4);
  endtask

  task automatic release_all();
    for (int n = 0; n < 10; n++) begin
      u_units.hold[n] = 0;
      u_units.release_count[n] = 1000;
    end
  endtask

  // final flush, then every record, credit, counter and status accounted for
  task automatic finish_checks();
    logic [63:0] data;
    int settled;
    gen_mode = '{GEN_IDLE, GEN_IDLE};
    gen_next_mode = '{GEN_IDLE, GEN_IDLE};
    raster_percent = 0;
    wait_ingress();
    tick(64);
    flush();
    wait_launch_idle(64);

    // records held in an ingress at that flush were outside its snapshot and may still wait
    if (held_records_pending()) begin
      flush();
      wait_launch_idle(64);
    end
    settled = hits.settle_lost(1);
    if (misses.queue.size() != 0)
      fail($sformatf("%0d misses never launched", misses.queue.size()));
    if (raygen.queue.size() != 0)
      fail($sformatf("%0d ray-generation descriptors never finished", raygen.queue.size()));
    if (raster.queue.size() != 0)
      fail($sformatf("%0d raster descriptors never launched", raster.queue.size()));
    hits.check_structure(1);
    read_register(ADDR_LOST, data);
    if (data[31:0] != hits.lost_count - lost_read_base)
      fail($sformatf("LOST_RECORDS reads %0d, %0d records were lost", data[31:0], hits.lost_count - lost_read_base));
    release_all();
    tick(200);
    for (int n = 0; n < 10; n++)
      if (shadow_slots_written[n] && (dispatch.free_slots[n] != shadow_slots[n] || u_units.in_flight[n] != 0))
        note($sformatf("unit %0d: %0d free slots by the pulses seen, %0d waves in flight at the unit (held %0d, owed %0d, release %0d, hold %0d)", n,
                       dispatch.free_slots[n], u_units.in_flight[n], u_units.held[n], u_units.owed[n], u_units.release_count[n], u_units.hold[n]));
    for (int n = 0; n < 10; n++)
      if (shadow_slots_written[n])
        expect_register(ADDR_SLOTS + 8 * n, {47'd0, 1'b1, 8'(shadow_slots[n]), 8'(shadow_slots[n])});
    if (bin_count == 64)
      expect_register(ADDR_STATUS, {30'd0, 1'b0, 1'b1, 8'd0, 1'b0, 7'd0, 1'b0, 7'd64, 1'b0, 7'd0},
                      {30'd0, 2'b11, 8'd0, 1'b0, 7'h7f, 1'b0, 7'h7f, 1'b0, 7'h7f});
    else
      expect_register(ADDR_STATUS, {30'd0, 1'b0, 1'b1, 8'd0, 1'b0, 7'd0, 16'd0}, {30'd0, 2'b11, 8'hff, 1'b0, 7'h7f, 16'd0});
    if (u_memory.pending_beats != 0 || u_memory.fill_credits != 4)
      fail($sformatf("memory endpoint ends with %0d beats pending and %0d fill credits", u_memory.pending_beats,
                     u_memory.fill_credits));
    note($sformatf("%0d hit waves (%0d partial), %0d miss, %0d ray-generation, %0d raster; %0d spills, %0d fills, %0d lost; %0d bins given up empty; %0d rotation checks, %0d strict unit choices, %0d exact arbiter steps",
                   class_waves[0], partial_hit_waves, class_waves[1], class_waves[2], class_waves[3], spill_images,
                   fill_reads, hits.lost_count, hits.released_bins, hits.rotation_checks, dispatch.strict_checks,
                   dispatch.order_checks));
  endtask

  task automatic end_run();
    judge_grants(1);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // free list by the design specification, section "Binning"
  // The cases that aim at one bin leave many cycles between allocations and returns, so the
  // prefetch is refilled completely before the next of them.
  int prefetch_bins [$];
  bit free_bins [64];

  function automatic int free_end(bit top);
    int found;
    found = -1;
    for (int b = 0; b < bin_count; b++)
      if (free_bins[b] && (found < 0 || top))
        found = b;
    return found;
  endfunction

  function automatic void prefetch_refill();
    while (prefetch_bins.size() < 4 && free_end(0) >= 0) begin
      int low;
      int high;
      low = free_end(0);
      high = free_end(1);
      prefetch_bins.push_back(low);
      free_bins[low] = 0;
      if (prefetch_bins.size() <= 3 && high != low) begin
        prefetch_bins.push_back(high);
        free_bins[high] = 0;
      end
    end
  endfunction

  function automatic void free_list_reset();
    prefetch_bins.delete();
    for (int b = 0; b < 64; b++)
      free_bins[b] = b < bin_count;
    prefetch_refill();
  endfunction

  function automatic int free_list_take();
    int bin;
    bin = prefetch_bins.pop_front();
    prefetch_refill();
    return bin;
  endfunction

  function automatic void free_list_return(int bin);
    free_bins[bin] = 1;
    prefetch_refill();
  endfunction

  // shared pieces of the tests
  task automatic spill_start(int group, int count, int fillers);
    write_register(ADDR_WATERMARK, 4);
    push_hits(group, count);
    wait_ingress();
    tick(16);
    for (int f = 0; f < 3; f++)
      push_hit(f % 2, fillers + f);
    wait_ingress();
  endtask

  task automatic spill_finish(int fillers);
    write_register(ADDR_WATERMARK, bin_count - 8);

    // fillers fill their bins, which then close at either bin count
    for (int f = 0; f < 3; f++)
      push_hits(fillers + f, bin_entries - 1);
    wait_ingress();
    wait_launch_idle();
  endtask

  // a group with count hits is the oldest of four open bins when the watermark is four
  task automatic spill_group(int group, int count, int fillers);
    int mark;
    mark = spill_images;
    spill_start(group, count, fillers);
    wait_spills(mark + 1);
    if (hits.last_spill_group != group)
      fail($sformatf("the victim was group %0d, not the oldest partial bin (group %0d)", hits.last_spill_group, group));
    spill_finish(fillers);
  endtask

  task automatic stimulate(int port, int mode, int base, int groups, int count, int miss_percent = 0);
    gen_mode[port] = mode;
    gen_base[port] = base;
    gen_groups[port] = groups;
    gen_left[port] = count;
    gen_index[port] = 0;
    gen_miss_percent[port] = miss_percent;
  endtask

  task automatic stimulate_next(int port, int mode, int base, int groups, int count);
    gen_next_mode[port] = mode;
    gen_next_base[port] = base;
    gen_next_groups[port] = groups;
    gen_next_left[port] = count;
  endtask

  function automatic bit generators_done();
    for (int p = 0; p < 2; p++)
      if (gen_mode[p] != GEN_IDLE && gen_left[p] != 0 || gen_next_mode[p] != GEN_IDLE)
        return 0;
    return 1;
  endfunction

  // each case ends one wave alone on the port, so its latency is the uncontended figure
  task automatic latency_cases(int base, int count);
    for (int i = 0; i < count; i++) begin
      int group;
      group = base + i;
      case (i % 6)
        0, 1: begin
          for (int e = 0; e < 31; e++)
            push_hit(i % 2, group, 1 + e % 3);
          wait_ingress();
          tick(30);
          push_hit(i % 2, group, 3);
        end
        2: begin
          push_hits(group, 30);
          wait_ingress();
          tick(30);
          push_pair(group);
        end
        3:
          for (int e = 0; e < 16; e++)
            push_pair(group);
        4: begin
          group = base + i - 1;
          push_hits(group, 31);
          wait_ingress();
          tick(30);
          push_hit(1, group, 2);
        end
        default: begin
          push_hits(group, 31);
          wait_ingress();
          tick(30);
          push_hit(0, group, 1);
          push_hit(1, base + 100 + i, 1);
        end
      endcase
      wait_ingress();
      wait_launch_idle(24);
    end
  endtask

  // Six groups are allocated in turn after a core reset, so they take rotations 0 to 5 and bins 0,
  // the top bin, 1, the next to top, 2 and 3. The third group's 32nd hit closes its first wave with a
  // write to bank 1. When crowded, port 1 carries in the same cycle the third hit of the sixth group,
  // whose write to bank 7 waits third in that bank's queue behind writes of the first two groups,
  // sent a cycle earlier. Its bin differs from the wave's in one bit only.
  task automatic latency_beside_queue(int base, bit crowded, output int latency);
    int counts [6] = '{7, 6, 31, 1, 1, 2};
    int saved;
    core_reset(6);
    write_spill_base();
    write_slots(4);
    for (int k = 0; k < 6; k++) begin
      push_hits(base + k, counts[k]);
      wait_ingress();
      tick(8);
    end
    tick(40);
    saved = hits.latency_max;
    hits.latency_max = 0;
    hits.latency_enable = 1;
    if (crowded) begin
      push_hit(0, base, 1);
      push_hit(1, base + 1, 2);
      push_hit(1, base + 5, 3);
    end
    push_hit(0, base + 2, 1);
    wait_ingress();
    wait_group(base + 2);
    hits.latency_enable = 0;
    latency = hits.latency_max;
    if (saved > hits.latency_max)
      hits.latency_max = saved;
    flush();
    wait_launch_idle(24);
  endtask

  // Bin 0 closes its first wave while the one fill write of a refill waits third in the queue of
  // bank 2, behind writes of two other groups. The first two groups fill a wave each, and the third,
  // with one record at rotation 2, is spilled at a watermark of one, so that its fill writes bank 2
  // alone. The fill beat reaches the banks some cycles after the port sees it, so the hits follow it
  // at an offset.
  // No slot count is written until the first three bins are allocated. Otherwise a full bin of the
  // 64-bin build returns to the free list before the third allocation and is taken again too early.
  task automatic latency_beside_fill(int base, int offset, output int latency, output int wave_bin);
    int counts [4] = '{7, 6, 1, 1};
    int first_bins [3];
    int saved;
    int mark;
    int beats;
    int waves;
    core_reset(6);
    write_spill_base();
    free_list_reset();
    push_hits(base, 32);
    wait_ingress();
    push_hits(base + 1, 32);
    wait_ingress();
    push_hit(0, base + 2, 1);
    wait_ingress();
    foreach (first_bins[k])
      first_bins[k] = free_list_take();
    tick(8);

    // the first two bins launch and, at 32 bins, are given up empty before the spill
    waves = class_waves[0];
    write_slots(4);
    wait_hit_waves(waves + 2);
    wait_launch_idle(24);
    mark = spill_images;
    write_register(ADDR_WATERMARK, 1);
    wait_spills(mark + 1);
    write_register(ADDR_WATERMARK, bin_count - 8);
    foreach (first_bins[k])
      free_list_return(first_bins[k]);

    // the eighth allocation takes the lowest of the three bins returned
    for (int k = 0; k < 4; k++) begin
      push_hits(base + 3 + k, counts[k]);
      wait_ingress();
      void'(free_list_take());
    end
    wave_bin = free_list_take();
    push_hits(base + 7, 31);
    wait_ingress();
    tick(20);

    beats = u_memory.beats_delivered;
    push_hit(1, base + 2, 2);
    wait_beats(beats + 1);
    tick(offset);
    saved = hits.latency_max;
    hits.latency_max = 0;
    hits.latency_enable = 1;
    push_hit(0, base + 3, 1);
    push_hit(1, base + 4, 2);
    push_hit(0, base + 7, 3);
    wait_ingress();
    wait_group(base + 7);
    hits.latency_enable = 0;
    latency = hits.latency_max;
    if (saved > hits.latency_max)
      hits.latency_max = saved;
    flush();
    wait_launch_idle(24);
  endtask

  task automatic throughput(int rotation_groups, int random_groups, int rounds, int random_cycles, string suffix);
    real cycles;
    real hits_rate;
    real waves_rate;
    for (int p = 0; p < 2; p++) begin
      stimulate(p, GEN_ROTATE, 16, rotation_groups, rounds * 32 * rotation_groups / 2);
      stimulate_next(p, GEN_RANDOM, 16, random_groups, random_cycles);
    end
    tick(512);
    window_active = 1;
    window_start = cycle;
    $display("FIGURE window_start_ns%s %0.1f", suffix, $realtime);
    while (!generators_done())
      tick();
    window_active = 0;
    window_end = cycle;
    $display("FIGURE window_end_ns%s %0.1f", suffix, $realtime);
    cycles = window_end - window_start;
    hits_rate = 1000.0 * window_hits / cycles;
    waves_rate = 1000.0 * window_hit_waves / cycles;
    $display("FIGURE hits_per_kcycle%s %0.1f", suffix, hits_rate);
    $display("FIGURE waves_per_kcycle%s %0.2f", suffix, waves_rate);
    note($sformatf("%0d hits and %0d hit waves in a window of %0d cycles, ready low %0d and %0d cycles on ports 0 and 1",
                   window_hits, window_hit_waves, window_end - window_start, window_stalls[0], window_stalls[1]));
    if (hits_rate < 1990.0)
      fail($sformatf("traversal ports took %0.1f hits per 1,000 cycles with both valid every cycle", hits_rate));
    if (waves_rate < 62.0)
      fail($sformatf("%0.2f hit waves per 1,000 cycles", waves_rate));
    window_hits = 0;
    window_hit_waves = 0;
  endtask

  task automatic test_workload();
    start();
    u_units.delay_low = 16;
    u_units.delay_high = 48;
    expect_no_spill = 1;
    hits.open_quiet_window(cycle, 64'h7fff_ffff_ffff);
    throughput(bin_count / 2, bin_count / 2, 12, 6000, "");
    wait_ingress();
    finish_checks();
  endtask

  task automatic test_latency();
    start();
    u_units.delay_low = 4;
    u_units.delay_high = 8;
    hits.latency_enable = 1;
    latency_cases(200, 24);
    hits.latency_enable = 0;
    $display("FIGURE wave_latency_cycles %0d", hits.latency_max);
    if (hits.latency_waves < 20)
      fail($sformatf("only %0d waves measured for latency", hits.latency_waves));
    if (hits.latency_max > 9)
      fail($sformatf("a wave's first beat came %0d cycles after its last hit, over nine", hits.latency_max));

    // writes of other bins queued in another bank do not hold a wave back
    begin
      int alone;
      int crowded;
      int queue_bins [6];
      latency_beside_queue(260, 0, alone);
      latency_beside_queue(270, 1, crowded);
      free_list_reset();
      foreach (queue_bins[k])
        queue_bins[k] = free_list_take();
      if (crowded != alone)
        fail($sformatf("bin %0d's wave launched %0d cycles after its last hit with writes of bins %0d, %0d and %0d queued in bank 7, %0d without them",
                       queue_bins[2], crowded, queue_bins[0], queue_bins[1], queue_bins[5], alone));
      for (int offset = 0; offset < 4; offset++) begin
        int beside;
        int wave_bin;
        latency_beside_fill(2700 + 10 * offset, offset, beside, wave_bin);
        if (beside != alone)
          fail($sformatf("bin %0d's wave launched %0d cycles after its last hit beside a fill write queued in bank 2 (offset %0d), %0d alone",
                         wave_bin, beside, offset, alone));
      end
    end
    finish_checks();
  endtask

  task automatic test_same_group();
    start();
    for (int i = 0; i < 40; i++)
      push_pair(300 + i);
    wait_ingress();
    for (int k = 0; k < 1200; k++) begin
      int first;
      first = 300 + random.below(40);
      push_hit(0, first, random.range(1, 3));
      push_hit(1, random.below(2) == 1 ? first : 300 + random.below(40), random.range(1, 3));
    end
    wait_ingress();
    for (int shift = 0; shift < 3; shift++) begin
      for (int k = 0; k < 320; k++)
        push_pair(350);
      wait_ingress();
      if (shift < 2) begin
        push_hit(shift, 350, 1);
        wait_ingress();
      end
    end
    for (int k = 0; k < 100; k++)
      push_pair(351);
    wait_ingress();
    finish_checks();
  endtask

  task automatic test_spill();
    int counts [6] = '{1, 7, 8, 10, 20, 31};
    int fills;
    int beats;
    int mark;
    start();
    u_memory.fill_delay_low = 150;
    u_memory.fill_delay_high = 220;
    u_memory.beat_gap_low = 3;
    u_memory.beat_gap_high = 8;

    // spill at several counts and rotations, refill hits before, during and after the beats
    foreach (counts[i]) begin
      int group;
      group = 400 + 10 * i;
      for (int extra = 0; extra < i; extra++)
        push_hits(480 + 10 * i + extra, bin_entries);
      wait_ingress();
      wait_launch_idle();
      spill_group(group, counts[i], 440 + 10 * i);
      fills = fill_reads;
      beats = u_memory.beats_delivered;
      push_hit(0, group, 1);
      push_hit(1, group, 2);
      push_hit(0, group, 3);
      wait_fill_reads(fills + 1);
      wait_beats(beats + 1);
      push_hits(group, 3);
      wait_beats(beats + 8);
      tick(20);
      push_hits(group, (32 - counts[i] - 6 > 0 ? 32 - counts[i] - 6 : 0) + 4);
      wait_ingress();
      wait_launch_idle();
      flush();
    end

    // a victim chosen while its group takes hits on both ports
    for (int v = 0; v < 3; v++) begin
      int group;
      group = 500 + v;
      mark = spill_images;
      write_register(ADDR_WATERMARK, 6);
      for (int k = 0; k <= v; k++)
        push_pair(group);
      for (int k = 0; k < 16; k++)
        if (k % 2 == 0)
          push_pair(group);
        else begin
          push_hit(0, 510 + 10 * v + k / 2, 1);
          push_hit(1, group, 2);
        end
      wait_ingress();
      wait_spills(mark + 1);
      if (hits.groups[group].spills.size() == 0)
        fail($sformatf("group %0d, the oldest partial bin, was not spilled", group));
      write_register(ADDR_WATERMARK, bin_count - 8);
      for (int k = 0; k < 20; k++)
        push_pair(group);
      wait_ingress();
      wait_launch_idle();
      flush();
    end

    // the oldest bin takes a hit in every cycle while the watermark is crossed
    // Its write waits in the allocation stage in each of those cycles, but the stage moves, so the
    // bin still qualifies and must be the first victim. Slot counts stay unwritten after a core
    // reset, so that the full bins opened before it wait, and their number moves the bin across
    // the bin numbers.
    for (int held = 0; held <= 27; held++) begin
      int group;
      group = 2000 + 8 * held;
      core_reset(6);
      write_spill_base();
      write_register(ADDR_WATERMARK, (bin_count == 32 ? held : 0) + 4);
      for (int h = 0; h < held; h++)
        push_hits(2300 + h, 32);
      wait_ingress();
      mark = hits.spill_log.size();
      push_pair(group);
      wait_ingress();
      push_hit(0, group + 1, 1);
      push_hit(1, group + 2, 1);
      wait_ingress();
      push_hit(0, group + 3, 1);
      for (int k = 0; k < 24; k++)
        push_hit(1, group, 1 + k % 3);
      wait_ingress();
      wait_spills(spill_images + 1);
      if (hits.spill_log.size() > mark && hits.spill_log[mark] != group)
        fail($sformatf("with group %0d the oldest open bin and taking a hit every cycle, %0d full bins waiting, the victim was group %0d",
                       group, held, hits.spill_log[mark]));
      write_slots(4);
      write_register(ADDR_WATERMARK, bin_count - 8);
      flush();
    end

    // a bin waiting for its fill is not a victim
    spill_group(600, 10, 601);
    u_memory.fill_delay_low = 400;
    u_memory.fill_delay_high = 450;
    fills = fill_reads;
    beats = u_memory.beats_delivered;
    push_hit(0, 600, 1);
    wait_fill_reads(fills + 1);
    write_register(ADDR_WATERMARK, 3);
    mark = hits.spill_log.size();
    push_hits(610, 5);
    wait_ingress();
    push_hit(0, 611, 1);
    push_hit(1, 612, 1);
    wait_ingress();
    wait_spills(spill_images + 1);
    if (hits.spill_log.size() > mark && hits.spill_log[mark] != 610)
      fail($sformatf("with group 600 waiting for its fill, the victim was group %0d, not group 610", hits.spill_log[mark]));
    write_register(ADDR_WATERMARK, bin_count - 8);
    wait_beats(beats + 8);
    push_hits(600, 30);
    wait_ingress();
    wait_launch_idle();
    flush();

    // spilled at 20: the refill bin closes before its fill, the 13th hit starts an empty bin
    u_memory.fill_delay_low = 150;
    u_memory.fill_delay_high = 220;
    spill_group(700, 20, 701);
    u_memory.fill_delay_low = 300;
    u_memory.fill_delay_high = 350;
    beats = u_memory.beats_delivered;
    for (int k = 0; k < 16; k++)
      push_pair(700);
    wait_ingress();
    wait_beats(beats + 8);
    wait_launch_idle();
    flush();

    // the same with other bins open, so that the refill bin moves across the bins
    for (int open = 1; open <= 12; open++) begin
      int group;
      group = 720 + 4 * open;
      u_memory.fill_delay_low = 150;
      u_memory.fill_delay_high = 220;
      spill_group(group, 20, group + 1);
      for (int j = 0; j < open; j++)
        push_hit(j % 2, 800 + 16 * open + j, 1);
      wait_ingress();
      u_memory.fill_delay_low = 300;
      u_memory.fill_delay_high = 350;
      beats = u_memory.beats_delivered;
      for (int k = 0; k < 16; k++)
        push_pair(group);
      wait_ingress();
      wait_beats(beats + 8);
      wait_launch_idle();
      flush();
    end

    // 48 groups in the directory, then the group in the highest slot refilled while the request
    // FIFO is full and a victim taken at once, so that its slot is still owed a fill read
    u_memory.fill_delay_low = 20;
    u_memory.fill_delay_high = 50;
    write_register(ADDR_WATERMARK, 2);
    mark = spill_images;
    for (int g = 0; g < 49; g++)
      push_pair(1600 + g);
    wait_ingress();
    wait_spills(mark + 48);
    tick(60);
    begin
      int newest;
      int words;
      newest = 0;
      for (int s = 0; s < 64; s++)
        if (slot_state[s] == 1)
          newest = s;
      u_memory.strict_credits = 1;
      push_pair(1649);
      wait_ingress();
      wait_spills(mark + 49);
      u_memory.credits_released = 4;
      tick(40);
      words = u_memory.writes_accepted;
      push_pair(1650);
      wait_ingress();
      for (int waited = 0; u_memory.writes_accepted < words + 4 && waited < 400; waited++)
        tick();
      tick(40);
      if (u_memory.writes_accepted != words + 4)
        fail($sformatf("spill sent %0d words on four request credits", u_memory.writes_accepted - words));
      fills = fill_reads;
      push_hit(0, slot_owner[newest], 1);
      wait_ingress();
      tick(60);
      u_memory.strict_credits = 0;
      wait_fill_reads(fills + 1);
      wait_spills(mark + 51);
    end

    // every group refilled by a hit, the first on alternate ports
    write_register(ADDR_WATERMARK, bin_count - 8);
    fills = fill_reads;
    beats = u_memory.beats_delivered;
    for (int g = 0; g < 51; g++)
      push_hit((g + 1) % 2, 1600 + g, 3);
    wait_ingress();
    wait_fill_reads(fills + 50);
    wait_beats(beats + 8 * 50);
    tick(40);
    flush();

    // 60 groups at a watermark of two, so that the directory holds at least 56 at once, then each
    // group refilled by a hit
    write_register(ADDR_WATERMARK, 2);
    mark = spill_images;
    for (int g = 0; g < 60; g++)
      push_pair(1900 + g);
    wait_ingress();
    wait_spills(mark + 56);
    tick(60);
    if (hits.live_slots() < 56)
      fail($sformatf("%0d directory slots in use after 60 groups at a watermark of two", hits.live_slots()));
    write_register(ADDR_WATERMARK, bin_count - 8);
    fills = fill_reads;
    for (int g = 0; g < 60; g++)
      push_hit(g % 2, 1900 + g, 1);
    wait_ingress();
    wait_fill_reads(fills + 56);
    tick(40);
    flush();

    // A FLUSH is parsed while both ports refill one group a cycle, from the highest slots, so that
    // the refills in the cycle of the snapshot come from other slots than most of those left.
    // Every slot still matching joins the snapshot.
    write_register(ADDR_WATERMARK, 2);
    mark = spill_images;
    for (int g = 0; g < 36; g++)
      push_pair(2600 + g);
    wait_ingress();
    wait_spills(mark + 32);
    tick(60);
    write_register(ADDR_WATERMARK, bin_count - 8);
    begin
      rdb_packet packet;
      int refills;
      packet = make_flush();
      refills = 0;
      for (int s = 63; s >= 0 && refills < 8; s--)
        if (slot_state[s] == 1) begin
          push_hit(refills % 2, slot_owner[s], 1);
          refills++;
        end
      send(packet);
      wait_packet(packet, 30000);
    end
    finish_checks();
  endtask

  task automatic test_fabric_reset();
    int fills;
    int beats;
    int lost;
    int mark;
    start();
    u_memory.fill_delay_low = 100;
    u_memory.fill_delay_high = 120;
    u_memory.beat_gap_low = 12;
    u_memory.beat_gap_high = 16;

    // fabric reset after three of eight fill beats, a second group still in the directory
    spill_group(800, 12, 801);
    spill_group(810, 5, 811);
    fills = fill_reads;
    beats = u_memory.beats_delivered;
    push_hit(0, 800, 1);
    push_hit(1, 800, 2);
    wait_fill_reads(fills + 1);
    wait_beats(beats + 3);
    @(negedge fab_clk);
    fab_rst_n = 0;
    tick(24);
    expect_register(ADDR_STATUS, 64'd0, 64'h1_0000_0000);
    fab_tick(4);
    fab_rst_n = 1;
    tick(60);
    expect_register(ADDR_STATUS, 64'h1_0000_0000, 64'h1_007f_0000);
    wait_launch_idle();
    flush();
    expect_register(ADDR_LOST, 17);
    expect_register(ADDR_LOST, 17, '1, 1);
    expect_register(ADDR_LOST, 0);
    lost_read_base = 17;

    // fabric reset before any beat and after six: no old beat is taken by a later fill
    for (int v = 0; v < 2; v++) begin
      int group;
      group = 820 + 10 * v;
      spill_group(group, 9, group + 1);
      fills = fill_reads;
      beats = u_memory.beats_delivered;
      push_hit(v, group, 1);
      wait_fill_reads(fills + 1);
      if (v == 1)
        wait_beats(beats + 6);
      fab_reset(8);
      tick(60);
      wait_launch_idle();
      expect_register(ADDR_LOST, 9 * (v + 1));
    end
    u_memory.fill_delay_low = 20;
    u_memory.fill_delay_high = 40;
    u_memory.beat_gap_low = 0;
    u_memory.beat_gap_high = 0;
    spill_group(850, 9, 851);
    push_hits(850, bin_entries - 9);
    wait_ingress();
    wait_group(850);

    // fabric reset in the middle of a spill
    u_memory.initial_credits = 3;
    u_memory.credit_delay_low = 600;
    u_memory.credit_delay_high = 700;
    fab_reset(8);
    tick(20);
    mark = u_memory.writes_accepted;
    spill_start(860, 15, 861);
    for (int waited = 0; u_memory.writes_accepted < mark + 3 && waited < 4000; waited++)
      tick();
    tick(20);
    if (u_memory.writes_accepted != mark + 3)
      fail($sformatf("spill sent %0d words on three credits", u_memory.writes_accepted - mark));
    u_memory.initial_credits = 8;
    u_memory.credit_delay_low = 2;
    u_memory.credit_delay_high = 12;
    fab_reset(8);
    tick(60);
    write_register(ADDR_WATERMARK, bin_count - 8);
    for (int f = 0; f < 3; f++)
      push_hits(861 + f, bin_entries - 1);
    push_hits(860, 3);
    wait_ingress();
    wait_launch_idle();
    flush();
    expect_register(ADDR_LOST, 9 + 9 + 15);
    finish_checks();
  endtask

  task automatic test_core_reset();
    int received [10];
    int waves;
    int mark;
    rdb_packet packet;
    start(0, 0);

    // no wave before SLOTS_n is written, and the count written is the count used
    for (int g = 900; g < 903; g++)
      push_hits(g, 32);
    wait_ingress();
    tick(300);
    if (class_waves[0] != 0)
      fail($sformatf("%0d waves launched before any SLOTS_n was written", class_waves[0]));
    u_units.hold[3] = 1;
    write_register(ADDR_SLOTS + 24, 2);
    tick(200);
    if (u_units.waves_received[3] != 2)
      fail($sformatf("unit 3 took %0d waves on a slot count of 2", u_units.waves_received[3]));
    packet = make_write(ADDR_SLOTS + 24, 5);
    send(packet);
    wait_packet(packet);
    expect_register(ADDR_SLOTS + 24, {47'd0, 1'b1, 8'd0, 8'd2});

    // with SPILL_BASE unwritten a victim launches as a partial wave
    expect_no_fab = 1;
    hits.open_cut_window(cycle, 64'h7fff_ffff_ffff);
    write_register(ADDR_WATERMARK, 4);
    mark = partial_hit_waves;
    for (int g = 910; g < 918; g++)
      push_hit(g % 2, g, 1);
    wait_ingress();
    tick(50);
    for (int n = 0; n < 10; n++)
      if (n != 3)
        write_register(ADDR_SLOTS + 8 * n, 4);
    wait_launch_idle();
    if (partial_hit_waves - mark < 4)
      fail($sformatf("only %0d victims launched as partial waves with spilling off", partial_hit_waves - mark));
    u_units.hold[3] = 0;
    u_units.release_count[3] = 10;
    write_spill_base();
    tick(20);
    expect_no_fab = 0;
    write_register(ADDR_WATERMARK, bin_count - 8);
    flush();
    hits.cut_to[hits.cut_to.size() - 1] = cycle;

    // core reset in the middle of a wave, the compute units reset with it
    stimulate(0, GEN_RANDOM, 920, 20, -1);
    stimulate(1, GEN_RANDOM, 920, 20, -1);
    for (int waited = 0; !(launch_valid && launch_beat == 1) && waited < 5000; waited++)
      tick();
    gen_mode = '{GEN_IDLE, GEN_IDLE};
    core_reset(6);
    queue_group[0].delete();
    queue_group[1].delete();
    write_spill_base();
    write_slots(2);
    for (int n = 0; n < 10; n++)
      u_units.hold[n] = 1;
    for (int n = 0; n < 10; n++)
      received[n] = u_units.waves_received[n];
    waves = class_waves[0];
    for (int g = 940; g < 965; g++)
      push_hits(g, 32);
    wait_ingress();
    wait_launch_idle(100);
    if (class_waves[0] - waves != 20)
      fail($sformatf("%0d waves launched on 20 slots with credits withheld", class_waves[0] - waves));
    for (int n = 0; n < 10; n++) begin
      if (u_units.waves_received[n] - received[n] != 2)
        fail($sformatf("unit %0d took %0d waves on 2 slots after the core reset", n, u_units.waves_received[n] - received[n]));
      expect_register(ADDR_SLOTS + 8 * n, {47'd0, 1'b1, 8'd0, 8'd2});
    end
    release_all();
    tick(20);
    wait_launch_idle(100);
    if (class_waves[0] - waves != 25)
      fail($sformatf("%0d of 25 waves launched after the credits returned", class_waves[0] - waves));

    // core reset in the middle of a spill
    u_memory.initial_credits = 3;
    u_memory.credit_delay_low = 500;
    u_memory.credit_delay_high = 600;
    fab_reset(8);
    tick(20);
    mark = u_memory.writes_accepted;
    spill_start(950, 15, 951);
    for (int waited = 0; u_memory.writes_accepted < mark + 3 && waited < 4000; waited++)
      tick();
    tick(10);
    core_reset(6);
    u_memory.initial_credits = 8;
    u_memory.credit_delay_low = 2;
    u_memory.credit_delay_high = 12;
    write_spill_base();
    write_slots(4);
    spill_group(960, 11, 961);
    push_hits(960, 21);
    wait_ingress();
    wait_group(960);

    // core reset in the middle of a fill, its beats arriving late
    u_memory.fill_delay_low = 300;
    u_memory.fill_delay_high = 350;
    spill_group(970, 12, 971);
    mark = fill_reads;
    push_hit(0, 970, 1);
    wait_fill_reads(mark + 1);
    tick(5);
    core_reset(5);
    write_spill_base();
    write_slots(4);
    u_memory.fill_delay_low = 20;
    u_memory.fill_delay_high = 40;
    spill_group(980, 7, 981);
    push_hits(980, 25);
    wait_ingress();
    wait_launch_idle();

    // a core reset with every fill beat delivered leaves the request channel open
    tick(100);
    core_reset(6);
    write_spill_base();
    write_slots(4);
    spill_group(990, 6, 991);
    push_hits(990, 26);
    wait_ingress();
    wait_group(990);
    finish_checks();
  endtask

  task automatic test_flush();
    start();
    u_memory.fill_delay_low = 20;
    u_memory.fill_delay_high = 45;
    u_units.delay_low = 8;
    u_units.delay_high = 24;
    for (int p = 0; p < 2; p++)
      stimulate(p, GEN_RANDOM, 1000, 48, -1, 10);
    raster_percent = 2;
    for (int r = 0; r < 3; r++) begin
      tick(700);
      if (r == 1) begin
        rdb_packet packet;
        packet = make_raygen(1100, 100, random.next());
        send(packet);
        wait_packet(packet);
      end
      flush();
    end
    write_register(ADDR_WATERMARK, 40);
    for (int r = 0; r < 2; r++) begin
      tick(700);
      flush();
    end
    note($sformatf("%0d flushes under traffic, the slowest answered in %0d cycles", flushes_answered, flush_worst));
    gen_mode = '{GEN_IDLE, GEN_IDLE};
    raster_percent = 0;
    wait_ingress();
    write_register(ADDR_WATERMARK, bin_count - 8);
    flush();
    wait_launch_idle();
    flush_after_victim();
    finish_checks();
  endtask

  // A victim taken after a FLUSH is parsed is outside its snapshot, so the response must not wait
  // for that victim's spill, which here waits for request credits for about 600 fabric cycles. The
  // snapshot holds three misses alone, which launch once unit 0 returns its one slot. The seven
  // groups before fill a wave each and leave the prefetch with the next four bins of the free list,
  // so the victim is the eighth bin out of it (bin 5). At 32 bins their bins stay open with empty
  // second halves, which the watermark of one gives up.
  // The slot count is written only after the seven allocations, because a full bin of the 64-bin
  // build returns to the free list after its wave and would otherwise be taken again.
  task automatic flush_after_victim();
    rdb_packet packet;
    int words;
    int mark;
    int waves;
    int victim_bin;
    u_memory.initial_credits = 3;
    u_memory.credit_delay_low = 600;
    u_memory.credit_delay_high = 700;
    fab_reset(8);
    core_reset(6);
    write_spill_base();
    free_list_reset();
    for (int g = 0; g < 7; g++) begin
      push_hits(1160 + g, 32);
      void'(free_list_take());
    end
    victim_bin = free_list_take();
    wait_ingress();
    tick(8);
    waves = class_waves[0];
    write_register(ADDR_SLOTS, 1);
    wait_hit_waves(waves + 7);
    wait_launch_idle();

    // unit 0 keeps its slot for a raster wave
    u_units.hold[0] = 1;
    raster_queue.push_back({random.word(), random.word()});
    wait_launch_idle();
    for (int k = 0; k < 3; k++)
      push_hit(k % 2, random.below(4096), 0);
    wait_ingress();
    write_register(ADDR_WATERMARK, 1);
    tick(80);

    packet = make_flush();
    send(packet);
    for (int waited = 0; packet.last_cycle < 0 && waited < 100; waited++)
      tick();
    tick(8);
    words = u_memory.writes_accepted;
    mark = spill_images;
    push_hits(1170, 5);
    wait_ingress();
    for (int waited = 0; u_memory.writes_accepted < words + 3 && waited < 400; waited++)
      tick();
    if (u_memory.writes_accepted < words + 3)
      fail("no victim spilled after the FLUSH with a watermark of one");
    tick(20);
    u_units.release_count[0] = 1;
    for (int waited = 0; !packet.done && waited < 300; waited++)
      tick();
    if (!packet.done)
      fail($sformatf("FLUSH not answered 300 cycles after its three misses could launch, while a victim taken after it (bin %0d) waits to spill",
                     victim_bin));
    wait_packet(packet, 5000);

    // the spill ends before the final FLUSH, whose bound has no term for slow request credits
    u_memory.initial_credits = 8;
    u_memory.credit_delay_low = 2;
    u_memory.credit_delay_high = 12;
    write_register(ADDR_WATERMARK, bin_count - 8);
    release_all();
    wait_spills(mark + 1);
    tick(60);
  endtask

  task automatic test_reset_edge();
    rdb_packet packet;
    int mark;

    // transfers held from before the core reset ends are taken at its fourth edge
    core_rst_n = 0;
    fab_rst_n = 0;
    tick(8);
    fab_rst_n = 1;
    tick(8);
    ports.core_reset(1);
    push_hit(0, 1100, 1);
    push_hit(1, 1101, 2);
    packet = make_read(ADDR_SLOTS + 8, 0);
    packet.fixed = 1;
    packet.check_data = 1;
    packet.data_expected = 64'h0000_0100;
    send(packet);
    u_units.pulse_at_edge[0] = 2;
    u_units.pulse_at_edge[1] = 3;
    u_units.pulse_at_edge[2] = 4;
    tick(4);
    core_rst_n = 1;
    tick(12);
    for (int n = 0; n < 10; n++)
      u_units.pulse_at_edge[n] = 0;
    wait_packet(packet);
    identify();
    ports.uncertain = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    expect_register(ADDR_SLOTS, 64'h0);
    expect_register(ADDR_SLOTS + 16, 64'h0000_0100);
    for (int q = 0; q < 4; q++)
      for (int kind = 0; kind < 3; kind++) begin
        rdb_packet counter;
        counter = make_read(ADDR_COUNTERS + 32 * q + 8 * kind, 1);
        send(counter);
        wait_packet(counter);
      end
    write_slots(4);
    write_spill_base();
    flush();

    // the fabric side ignores a credit pulse before its third edge and counts the one at it
    u_memory.early_pulse = 1;
    u_memory.strict_credits = 1;
    fab_reset(6);
    tick(20);
    spill_group(1110, 5, 1111);
    mark = u_memory.writes_accepted;
    spill_start(1120, 6, 1121);
    tick(300);
    if (u_memory.writes_accepted != mark)
      fail("request words sent with every initial request credit used");
    u_memory.strict_credits = 0;
    wait_spills(spill_images + 1);
    spill_finish(1121);
    u_memory.early_pulse = 0;
    push_hits(1110, 27);
    push_hits(1120, 26);
    wait_ingress();
    wait_launch_idle();

    // a second core reset under traffic, then a pulse and a transfer at its first edges
    stimulate(0, GEN_RANDOM, 1130, 16, -1);
    stimulate(1, GEN_RANDOM, 1130, 16, -1);
    raster_percent = 5;
    tick(400);
    @(negedge core_clk);
    core_rst_n = 0;
    tick(2);
    raster_percent = 0;
    gen_mode = '{GEN_IDLE, GEN_IDLE};
    tick(4);
    ports.core_reset(1);
    push_hit(0, 1140, 1);
    push_hit(1, 1140, 1);
    raster_queue.push_back({random.word(), random.word()});
    packet = make_read(ADDR_ID, 0);
    send(packet);
    tick(2);
    core_rst_n = 1;
    tick(12);
    wait_packet(packet);
    ports.uncertain = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    write_slots(4);
    write_spill_base();
    push_hits(1140, 30);
    wait_ingress();
    finish_checks();
  endtask

  task automatic test_miss();
    real cycles;
    real rate;
    start();
    u_units.delay_low = 8;
    u_units.delay_high = 24;
    stimulate(0, GEN_MISS, 0, 1, -1);
    stimulate(1, GEN_MISS, 0, 1, -1);
    tick(500);
    window_active = 1;
    window_start = cycle;
    tick(6000);
    window_active = 0;
    window_end = cycle;
    gen_mode = '{GEN_IDLE, GEN_IDLE};
    cycles = window_end - window_start;
    rate = 1000.0 * window_misses / cycles;
    $display("FIGURE misses_per_kcycle %0.1f", rate);
    finish_checks();
  endtask

  // Six groups are allocated in turn after a core reset, so they take bins 0, the top bin, 1, the
  // next to top, 2 and 3. With no slot count written, bin 2 fills first and is offered alone, then
  // the other five fill behind it. The ready list chooses the wave after each grant from the
  // pointer of the grant before, so the waves leave from bins 2, 0, 3, 1, next to top, top.
  task automatic ready_order(int base);
    int bin_of [6];
    int fill_order [6] = '{4, 0, 3, 5, 2, 1};
    int leave_order [6] = '{4, 0, 5, 2, 3, 1};
    string expected;
    string seen;
    bin_of = '{0, bin_count - 1, 1, bin_count - 2, 2, 3};
    core_reset(6);
    write_spill_base();
    for (int k = 0; k < 6; k++) begin
      push_hit(0, base + k, 1);
      wait_ingress();
      tick(8);
    end
    foreach (fill_order[i]) begin
      push_hits(base + fill_order[i], 31);
      wait_ingress();
      tick(30);
    end
    hit_wave_groups.delete();
    write_register(ADDR_SLOTS, 8);
    for (int waited = 0; hit_wave_groups.size() < 6 && waited < 400; waited++)
      tick();
    wait_launch_idle(60);
    foreach (leave_order[i])
      expected = {expected, $sformatf(" %0d", bin_of[leave_order[i]])};
    foreach (hit_wave_groups[i])
      seen = {seen, hit_wave_groups[i] >= base && hit_wave_groups[i] < base + 6
                    ? $sformatf(" %0d", bin_of[hit_wave_groups[i] - base]) : $sformatf(" (group %0d)", hit_wave_groups[i])};
    if (seen != expected)
      fail($sformatf("hit waves left from bins%s after a slot count was written, the ready list's order is%s", seen, expected));
  endtask

  task automatic test_arbiter();
    int pattern [10] = '{3, 1, 4, 1, 5, 9, 2, 6, 5, 3};
    int raygen_counts [6] = '{1, 31, 33, 0, 64, 95};
    rdb_packet packet;
    start(0, 1);

    // unit choice with every credit withheld: most free slots, then the lowest index
    for (int n = 0; n < 10; n++) begin
      u_units.hold[n] = 1;
      write_register(ADDR_SLOTS + 8 * n, pattern[n]);
    end
    tick(20);
    packet = make_raygen(1200, 32 * 45, 32'hffff_fe00);
    send(packet);
    wait_packet(packet);
    tick(600);
    for (int n = 0; n < 10; n++) begin
      if (u_units.waves_received[n] != pattern[n])
        fail($sformatf("unit %0d took %0d waves on %0d slots", n, u_units.waves_received[n], pattern[n]));
      expect_register(ADDR_SLOTS + 8 * n, {47'd0, 1'b1, 8'd0, 8'(pattern[n])});
    end
    for (int n = 9; n >= 0; n--) begin
      u_units.release_count[n] = pattern[n];
      tick(60);
    end
    release_all();
    wait_launch_idle(60);

    // ray-generation waves at odd counts and across the index wrap
    foreach (raygen_counts[i]) begin
      packet = make_raygen(1201 + i, raygen_counts[i], i == 4 ? 32'hffff_fff0 : random.next());
      send(packet);
    end
    wait_packet(packet);
    wait_launch_idle(60);

    // one unit at a time with credits returning soon, so that a credit meets a grant
    u_units.delay_low = 1;
    u_units.delay_high = 12;
    for (int unit = 0; unit < 10; unit++) begin
      int received;
      tick(60);
      core_reset(6);
      write_spill_base();
      received = u_units.waves_received[unit];
      write_register(ADDR_SLOTS + 8 * unit, 2 + unit % 3);
      packet = make_raygen(1270 + unit, 32 * 24, random.next());
      send(packet);
      wait_packet(packet);
      for (int waited = 0; u_units.waves_received[unit] < received + 24 && waited < 4000; waited++)
        tick();
      wait_launch_idle(60);
      tick(60);
      if (u_units.waves_received[unit] != received + 24)
        fail($sformatf("unit %0d took %0d of 24 waves when it alone had slots", unit, u_units.waves_received[unit] - received));
      expect_register(ADDR_SLOTS + 8 * unit, {47'd0, 1'b1, 8'(2 + unit % 3), 8'(2 + unit % 3)});
    end
    u_units.delay_low = 8;
    u_units.delay_high = 40;

    // a credit pulse at each offset from a grant to its unit: the free-slot count stays exact
    for (int unit = 0; unit < 10; unit++) begin
      core_reset(6);
      write_spill_base();
      u_units.hold[unit] = 1;
      write_register(ADDR_SLOTS + 8 * unit, 2);
      for (int offset = 1; offset <= 6; offset++) begin
        int received;
        received = u_units.waves_received[unit];
        packet = make_raygen(1280 + unit, 32 * 4, random.next());
        send(packet);
        wait_packet(packet);
        for (int waited = 0; u_units.held[unit] < 2 && waited < 400; waited++)
          tick();
        u_units.release_count[unit] = 1;
        tick(offset);
        u_units.release_count[unit] = 1;
        for (int waited = 0; u_units.waves_received[unit] < received + 4 && waited < 400; waited++)
          tick();
        u_units.release_count[unit] = u_units.held[unit];
        wait_launch_idle(30);
        expect_register(ADDR_SLOTS + 8 * unit, {47'd0, 1'b1, 8'd2, 8'd2});
      end
      u_units.hold[unit] = 0;
    end

    // order of the ready list behind a wave held for a slot
    ready_order(1290);

    // weighted round robin, one credit at a time so that every class is waiting
    core_reset(6);
    write_spill_base();
    write_register(ADDR_WEIGHTS, 16'h0123);
    for (int g = 1210; g < 1218; g++)
      push_hits(g, 32);
    for (int k = 0; k < 160; k++)
      push_hit(k % 2, random.below(4096), 0);
    packet = make_raygen(1220, 32 * 6, random.next());
    send(packet);
    for (int k = 0; k < 8; k++)
      raster_queue.push_back({random.word(), random.word()});
    wait_ingress();
    wait_packet(packet);
    tick(300);
    u_units.hold[0] = 1;
    write_register(ADDR_SLOTS, 1);
    for (int k = 0; k < 26; k++) begin
      tick(90);
      if (k == 12)
        write_register(ADDR_WEIGHTS, 16'h2011);
      u_units.release_count[0] = 1;
    end
    tick(90);
    if (dispatch.order_checks < 20)
      fail($sformatf("the arbiter order was checked exactly at only %0d grants", dispatch.order_checks));
    release_all();

    // all classes mixed with credits returning at random
    for (int n = 1; n < 10; n++)
      write_register(ADDR_SLOTS + 8 * n, 3);
    write_register(ADDR_WEIGHTS, 16'h1312);
    stimulate(0, GEN_RANDOM, 1240, 24, 1500, 20);
    stimulate(1, GEN_RANDOM, 1240, 24, 1500, 20);
    gen_gap_percent = '{10, 10};
    raster_percent = 5;
    packet = make_raygen(1230, 200, random.next());
    send(packet);
    wait_packet(packet);
    tick(1500);
    finish_checks();
  endtask

  task automatic read_port_counters();
    for (int q = 0; q < 4; q++)
      for (int kind = 0; kind < 3; kind++) begin
        rdb_packet counter;
        counter = make_read(ADDR_COUNTERS + 32 * q + 8 * kind, 0);
        send(counter);
        wait_packet(counter);
      end
  endtask

  task automatic test_command();
    rdb_packet packet;
    rdb_packet packets [$];
    logic [63:0] data;
    logic [63:0] request;
    logic [63:0] stall;
    logic [63:0] grant;
    int expected_grant [10];
    int unknown [8] = '{16'h0038, 16'h0090, 16'h0118, 16'h0240, 16'h8000, 16'hfff8, 16'h0004, 16'h00f8};
    longint start_cycle;
    int waves;
    start();

    // registers, their widths and write-once rules
    write_register(ADDR_WEIGHTS, 64'hffff_ffff_ffff_4321);
    read_register(ADDR_WEIGHTS, data);
    write_register(ADDR_WATERMARK, '1);
    read_register(ADDR_WATERMARK, data);
    write_register(ADDR_WATERMARK, bin_count - 8);
    write_register(ADDR_IDLE_AGE, 64'hdead_beef_abcd_1234);
    read_register(ADDR_IDLE_AGE, data);
    write_register(ADDR_IDLE_AGE, 0);
    read_register(ADDR_SPILL_BASE, data);
    write_register(ADDR_SPILL_BASE, 64'h00_0000_1234_5600);
    read_register(ADDR_SPILL_BASE, data);
    write_register(ADDR_SLOTS + 32, 7);
    expect_register(ADDR_SLOTS + 32, {47'd0, 1'b1, 8'd4, 8'd4});
    read_register(ADDR_ID, data);
    foreach (unknown[i]) begin
      read_register(unknown[i], data);
      read_register(unknown[i], data, 1);
    end
    write_register(16'h0038, 1);
    write_register(16'h0300, 1);
    write_register(16'h0098, 1);

    // malformed packets: unknown opcodes and cmd_last on the wrong word
    send(make_malformed(8'h00, 1, 0));
    send(make_malformed(8'h06, 1, 0));
    send(make_malformed(8'h7f, 3, 2));
    send(make_malformed(OP_WRITE, 1, 0));
    send(make_malformed(OP_READ, 2, 1));
    send(make_malformed(OP_RAYGEN, 1, 0));
    send(make_malformed(OP_FLUSH, 2, 1));
    send(make_malformed(OP_READ_CLEAR, 3, 2));
    send(make_malformed(8'hff, 2, 1));
    read_register(ADDR_WEIGHTS, data);

    // back-pressure on both streams
    rsp_ready_percent = 30;
    cmd_gap_percent = 40;
    for (int i = 0; i < 40; i++) begin
      case (random.below(5))
        0: packet = make_read(ADDR_ID, 0);
        1: packet = make_read(ADDR_SLOTS + 8 * random.below(10), 0);
        2: packet = make_write(ADDR_WEIGHTS, random.word());
        3: packet = make_read(ADDR_WEIGHTS, random.below(2) == 1);
        default: packet = make_read(ADDR_SPILL_BASE, 0);
      endcase
      send(packet);
    end
    wait_packet(packet);
    rsp_ready_percent = 100;
    cmd_gap_percent = 0;
    write_register(ADDR_WEIGHTS, 16'h1111);

    // port counters read while they count
    stimulate(0, GEN_MISS, 0, 1, -1);
    stimulate(1, GEN_MISS, 0, 1, -1);
    tick(100);
    for (int i = 0; i < 6; i++) begin
      int q;
      int kind;
      q = random.below(2);
      kind = random.below(3);
      packet = make_read(ADDR_COUNTERS + 32 * q + 8 * kind, i % 2 == 1);
      send(packet);
      wait_packet(packet);
      tick(random.below(40));
    end
    gen_mode = '{GEN_IDLE, GEN_IDLE};

    // raster and command stalls with the credits withheld
    for (int n = 0; n < 10; n++)
      u_units.hold[n] = 1;
    for (int k = 0; k < 60; k++)
      raster_queue.push_back({random.word(), random.word()});
    tick(200);
    for (int k = 0; k < 6; k++)
      send(make_raygen(1250 + k, 128, random.next()));
    tick(100);
    packet = make_read(ADDR_COUNTERS + 64, 1);
    send(packet);
    release_all();
    wait_packet(packet);
    wait_launch_idle(60);
    read_port_counters();

    // internal queues, quiescent: request is stall plus grant, grants match what was seen
    spill_group(1300, 9, 1301);
    push_hits(1300, bin_entries - 9);
    wait_ingress();
    wait_launch_idle(60);
    tick(100);
    expected_grant[4] = class_waves[0];
    expected_grant[5] = class_waves[1];
    expected_grant[6] = class_waves[2];
    expected_grant[7] = class_waves[3];
    expected_grant[8] = request_words;
    expected_grant[9] = 8 * fill_reads;
    for (int q = 4; q < 10; q++) begin
      read_register(ADDR_COUNTERS + 32 * q, request);
      read_register(ADDR_COUNTERS + 32 * q + 8, stall);
      read_register(ADDR_COUNTERS + 32 * q + 16, grant);
      if (request != stall + grant)
        fail($sformatf("queue %0d: request %0d is not stall %0d plus grant %0d", q, request, stall, grant));
      if (grant != expected_grant[q])
        fail($sformatf("queue %0d: grant counter %0d, %0d were seen", q, grant, expected_grant[q]));
    end

    // an internal counter read and cleared while it counts
    waves = class_waves[0];
    for (int g = 1310; g < 1316; g++)
      push_hits(g, bin_entries);
    tick(40);
    read_register(ADDR_COUNTERS + 32 * 4 + 16, data, 1);
    wait_ingress();
    wait_launch_idle(60);
    read_register(ADDR_COUNTERS + 32 * 4 + 16, grant);
    if (data + grant != class_waves[0])
      fail($sformatf("hit grants read and cleared (%0d) and read after (%0d) do not add up to %0d", data, grant, class_waves[0]));
    if (data < waves || data > class_waves[0])
      fail($sformatf("hit grant counter cleared at %0d outside %0d to %0d", data, waves, class_waves[0]));

    // status with one spilled group and three open bins
    spill_group(1330, 6, 1331);
    for (int g = 1320; g < 1323; g++)
      push_hits(g, 5);
    wait_ingress();
    tick(40);
    expect_register(ADDR_STATUS, {30'd0, 1'b0, 1'b1, 8'd0, 1'b0, 7'd1, 1'b0, 7'(bin_count - 3), 1'b0, 7'd3});
    flush();
    tick(40);
    expect_register(ADDR_STATUS, {30'd0, 1'b0, 1'b1, 8'd0, 1'b0, 7'd0, 1'b0, 7'(bin_count), 1'b0, 7'd0});

    // idle age launches a partial bin
    write_register(ADDR_IDLE_AGE, 200);
    push_hits(1340, 5);
    wait_ingress();
    start_cycle = cycle;
    for (int waited = 0; hits.groups[1340].pending > 0 && waited < 600; waited++)
      tick();
    if (hits.groups[1340].pending > 0 || cycle - start_cycle < 195 || cycle - start_cycle > 280)
      fail($sformatf("partial bin with IDLE_AGE 200 launched %0d cycles after its last hit", cycle - start_cycle));

    // every bin open, with hits spaced below the idle age for longer than the age itself
    write_register(ADDR_WATERMARK, 127);
    for (int round = 0; round < 4; round++) begin
      for (int g = 0; g < bin_count; g++)
        push_hit(g % 2, 1500 + g, 1);
      wait_ingress();
      tick(round == 3 ? 4 : 120 - bin_count / 2);
      for (int g = 0; g < bin_count; g++)
        if (hits.groups[1500 + g].pending != round + 1)
          fail($sformatf("group %0d launched with hits %0d cycles apart and IDLE_AGE 200", 1500 + g, 120));
    end
    for (int g = 0; g < bin_count; g++) begin
      for (int waited = 0; hits.groups[1500 + g].pending > 0 && waited < 3000; waited++)
        tick();
      if (hits.groups[1500 + g].pending > 0)
        fail($sformatf("group %0d did not launch on IDLE_AGE", 1500 + g));
    end
    write_register(ADDR_WATERMARK, bin_count - 8);
    write_register(ADDR_IDLE_AGE, 0);
    finish_checks();
  endtask

  task automatic test_bins32();
    longint from;
    start();
    if (bin_count != 32) begin
      fail("+test=bins32 needs the block built with RDB_BINS=32");
      return;
    end
    u_units.delay_low = 16;
    u_units.delay_high = 48;
    expect_no_spill = 1;
    from = cycle;
    throughput(16, 16, 8, 2000, "_bins32");
    wait_ingress();
    wait_launch_idle();
    expect_no_spill = 0;
    hits.open_quiet_window(from, cycle);
    flush();

    // more groups than bins with credits free: binning slows to the spill rate but keeps going
    stimulate(0, GEN_RANDOM, 1380, 40, 400);
    stimulate(1, GEN_RANDOM, 1380, 40, 400);
    for (int waited = 0; !generators_done() && waited < 12000; waited++)
      tick();
    if (!generators_done())
      fail("traversal ports stopped with 40 groups on 32 bins and free credits");
    gen_mode = '{GEN_IDLE, GEN_IDLE};
    wait_ingress();
    wait_launch_idle();
    flush();
    hits.latency_enable = 1;
    latency_cases(1350, 12);
    hits.latency_enable = 0;
    $display("FIGURE wave_latency_cycles_bins32 %0d", hits.latency_max);
    if (hits.latency_max > 9)
      fail($sformatf("a wave's first beat came %0d cycles after its last hit, over nine", hits.latency_max));
    flush();

    // credits withheld, more groups than bins: only open halves spill
    core_reset(6);
    write_spill_base();
    u_units.hold[0] = 1;
    write_register(ADDR_SLOTS, 1);
    stimulate(0, GEN_RANDOM, 1400, 40, 1200);
    stimulate(1, GEN_RANDOM, 1400, 40, 1200);
    for (int waited = 0; !generators_done() && waited < 3000; waited++)
      tick();
    note($sformatf("%0d spills with credits withheld", spill_images));
    for (int n = 1; n < 10; n++)
      write_register(ADDR_SLOTS + 8 * n, 4);
    release_all();
    wait_ingress();
    finish_checks();
  endtask

  // more groups than bins, with every unit's credits withheld for stretches
  task automatic test_many_groups();
    int groups;
    int words;
    longint from;
    real rate;
    if (!$value$plusargs("groups=%d", groups))
      groups = bin_count + bin_count / 4;
    start();
    u_units.delay_low = 8;
    u_units.delay_high = 24;
    stimulate(0, GEN_RANDOM, 1700, groups, -1);
    stimulate(1, GEN_RANDOM, 1700, groups, -1);
    tick(200);
    from = cycle;
    words = u_memory.writes_accepted;
    for (int stretch = 0; stretch < 6; stretch++) begin
      int taken;
      for (int n = 0; n < 10; n++) begin
        u_units.hold[n] = 1;
        u_units.release_count[n] = 0;
      end
      tick(random.range(300, 700));
      release_all();
      taken = hits_accepted;
      tick(random.range(400, 800));
      if (hits_accepted - taken < 32)
        fail($sformatf("%0d hits taken in the stretch after credits returned, with %0d groups on %0d bins",
                       hits_accepted - taken, groups, bin_count));
    end
    rate = 1000.0 * (u_memory.writes_accepted - words) / (cycle - from);
    $display("FIGURE spill_beats_per_kcycle %0.1f", rate);
    note($sformatf("%0d groups on %0d bins: %0d hits, %0d spill beats and %0d spills in %0d cycles", groups, bin_count,
                   hits_accepted, u_memory.writes_accepted - words, spill_images, cycle - from));
    finish_checks();
  endtask

  // more groups than bins, each given exactly one wave of hits, then a second wave each in the
  // opposite order, so that a new bin seldom repeats the rotation of the group's first one
  task automatic test_whole_waves();
    start();
    for (int round = 0; round < 2; round++)
      for (int g = 0; g < bin_count + 8; g++) begin
        push_hits(round == 0 ? 1800 + g : 1800 + bin_count + 7 - g, 32);
        wait_ingress(4000);
        if (error_count != 0) begin
          note($sformatf("group %0d of %0d was not taken in round %0d", g + 1, bin_count + 8, round + 1));
          end_run();
        end
      end
    wait_launch_idle();
    finish_checks();

    // at 32 bins every group's first bin is left with an empty second half
    if (bin_count == 32 && hits.released_bins < 8)
      fail($sformatf("only %0d second waves came from a new bin, with %0d groups on %0d bins", hits.released_bins,
                     bin_count + 8, bin_count));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "same_group": test_same_group();
      "spill": test_spill();
      "fabric_reset": test_fabric_reset();
      "core_reset": test_core_reset();
      "flush": test_flush();
      "reset_edge": test_reset_edge();
      "miss": test_miss();
      "arbiter": test_arbiter();
      "command": test_command();
      "bins32": test_bins32();
      "many_groups": test_many_groups();
      "whole_waves": test_whole_waves();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_group=%d", trace_group));
    random = new(seed);
    u_memory.random = new(seed * 3 + 1);
    u_units.random = new(seed * 7 + 5);
    records = new();
    hits = new(records);
    hits.set_bins(bin_count);
    misses = new(records);
    raygen = new();
    raster = new();
    dispatch = new();
    ports = new();
    reset_shadow();
    run_test(test_name);
    end_run();
  end

  // watchdog
  initial begin
    #(1.25 * 90000);
    fail("watchdog: the run did not finish within 90,000 core cycles");
    note($sformatf("memory endpoint: %0d request credits held by the block, %0d beats pending, %0d fill credits, %0d credits owed",
                   u_memory.credits_held, u_memory.pending_beats, u_memory.fill_credits, u_memory.credit_due.size()));
    end_run();
  end

endmodule
