module rdb_command #(
  parameter int BINS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic         cmd_last,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  output logic         rsp_valid,
  output logic         rsp_last,
  output logic [63:0]  rsp_data,
  input  logic         rsp_ready,

  output logic [15:0]  weights,
  output logic [6:0]   watermark,
  output logic [15:0]  idle_age,
  output logic [39:8]  spill_base,
  output logic         spill_base_valid,
  output logic [9:0]   slot_load,
  output logic [7:0]   slot_count,
  input  logic [79:0]  free_slots,

  input  logic [6:0]   open_bins,
  input  logic [6:0]   free_bins,
  input  logic [6:0]   slots_used,
  input  logic [7:0]   miss_level,
  input  logic         fab_ready,

  input  logic [31:0]  lost_records,
  output logic         lost_clear,

  output logic         counter_read,
  output logic         counter_clear,
  output logic [29:0]  counter_select,
  input  logic [31:0]  counter_value,

  output logic         flush_start,
  input  logic [2:0]   flush_busy,

  output logic         wave_req,
  input  logic         wave_grant,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [7:0]   beat_lanes,
  output logic [11:0]  beat_group,
  output logic [511:0] beat_data,

  output logic         evt_req,
  output logic         evt_grant
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_CLEAR = 8'h03;
  localparam logic [7:0] OP_RAYGEN = 8'h04;
  localparam logic [7:0] OP_FLUSH = 8'h05;

  // response codes are the request opcode's low bits, 7 for a malformed packet
  localparam logic [2:0] CODE_MALFORMED = 3'd7;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  localparam int RESPONSE_DEPTH = 2;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_SECOND,
    PARSE_DROP
  } parse_state_t;

  typedef enum logic [3:0] {
    REG_ID,
    REG_WEIGHTS,
    REG_WATERMARK,
    REG_IDLE_AGE,
    REG_SPILL_BASE,
    REG_STATUS,
    REG_LOST,
    REG_SLOTS,
    REG_COUNTER,
    REG_NONE
  } register_t;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_REQUEST,
    GEN_BEATS
  } generator_state_t;

  typedef struct packed {
    logic [2:0]  code;
    logic [1:0]  status;
    logic [15:0] address;
    logic [39:0] data;
  } response_t;

  function automatic register_t decode_register(input logic [15:0] address);
    register_t target;
    target = REG_NONE;
    if (address[2:0] == 3'd0 && address[15:10] == 6'd0) begin
      if (address[9:8] == 2'b00) begin
        case (address[7:3])
          5'd0: target = REG_ID;
          5'd1: target = REG_WEIGHTS;
          5'd2: target = REG_WATERMARK;
          5'd3: target = REG_IDLE_AGE;
          5'd4: target = REG_SPILL_BASE;
          5'd5: target = REG_STATUS;
          5'd6: target = REG_LOST;
          default: begin
            if (address[7:3] >= 5'd8 && address[7:3] <= 5'd17)
              target = REG_SLOTS;
          end
        endcase
      end else if (address[9:5] >= 5'd8 && address[9:5] <= 5'd17 && address[4:3] != 2'b11) begin
        target = REG_COUNTER;
      end
    end
    return target;
  endfunction

  function automatic logic [3:0] decode_index(input logic [15:0] address);
    logic [4:0] index;
    index = (address[9:8] == 2'b00) ? address[7:3] - 5'd8 : address[9:5] - 5'd8;
    return index[3:0];
  endfunction

  // command port
  logic             word_valid;
  logic             word_last;
  logic [63:0]      word;
  logic             word_taken;

  // parser
  parse_state_t     state;
  parse_state_t     state_next;
  logic             header_clk;
  logic             header_load;
  logic             header_write;
  logic [15:0]      header_address;
  logic [11:0]      header_group;
  (* fsm_encoding = "none" *)
  register_t        header_target;
  logic [3:0]       header_index;

  logic [7:0]       opcode;
  logic             known_opcode;
  logic             two_words;
  register_t        word_target;
  logic [3:0]       word_index;
  logic             at_header;
  logic             at_second;
  logic             write_fire;
  logic             raygen_fire;
  logic             read_fire;
  logic             flush_fire;
  logic             respond_now;
  logic [2:0]       respond_code;
  logic [1:0]       respond_status;
  logic [15:0]      respond_address;

  // registers
  logic             write_weights;
  logic             write_watermark;
  logic             write_idle_age;
  logic             write_spill_base;
  logic             weights_clk;
  logic             idle_age_clk;
  logic             spill_base_clk;
  logic [7:0]       slot_counts [10];
  logic [9:0]       slot_written;
  logic             write_refused;
  logic             slots_given;
  logic             slots_given_next;

  // response pipeline
  logic             stage1_valid;
  logic [2:0]       stage1_code;
  logic [1:0]       stage1_status;
  logic [15:0]      stage1_address;
  // decoded addresses, kept out of fsm extraction, which crashes on stage1_target in yosys 0.69
  (* fsm_encoding = "none" *)
  register_t        stage1_target;
  logic [3:0]       stage1_index;
  logic             stage2_valid;
  logic [2:0]       stage2_code;
  logic [1:0]       stage2_status;
  logic [15:0]      stage2_address;
  logic             stage2_counter;
  logic             read_local_clk;
  logic [39:0]      read_local;
  logic [39:0]      read_select;
  logic             stage1_next;
  logic [16:0]      slot_select;

  logic [RESPONSE_DEPTH-1:0] response_clk;
  response_t        response_queue [RESPONSE_DEPTH];
  response_t        response_head;
  logic             response_write_pointer;
  logic             response_read_pointer;
  logic [1:0]       response_count;
  logic             response_push;
  logic             response_pop;
  logic             response_second;
  logic             response_load;
  logic             response_has_data;
  logic             rsp_data_clk;
  logic [2:0]       responses_pending;
  logic [RESPONSE_DEPTH-1:0] response_held;
  logic             response_wait;
  logic             response_offer;

  // flush
  logic             flush_pending;
  logic             flush_armed;
  logic             flush_done;
  logic [1:0]       flush_release;
  logic             flush_pending_next;

  // ray-generation queue
  logic [3:0]       raygen_clk;
  logic [59:0]      raygen_queue [4];
  logic [59:0]      raygen_head;
  logic [1:0]       raygen_write_pointer;
  logic [1:0]       raygen_read_pointer;
  logic [2:0]       raygen_level;
  logic [2:0]       raygen_level_next;
  logic             raygen_room;
  logic             raygen_push;
  logic             raygen_pop;

  // ray-generation wave source
  generator_state_t generator_state;
  logic             generator_clk;
  logic             descriptor_clk;
  logic             generator_advance;
  logic [11:0]      generator_group;
  logic [2:0]       generator_low;
  logic [28:0]      generator_high;
  logic [28:0]      generator_high_next;
  logic [15:0]      generator_remaining;
  logic [15:0]      generator_remaining_next;
  logic [1:0]       beat_index;
  logic             raygen_idle;

  // command port register
  assign word_taken = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      evt_req <= 1'b0;
      evt_grant <= 1'b0;
    end else begin
      word_valid <= word_taken;
      evt_req <= cmd_valid;
      evt_grant <= word_taken;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= cmd_last;
    word <= cmd_data;
  end

  // word decode
  assign opcode = word[63:56];
  assign known_opcode = opcode >= OP_WRITE && opcode <= OP_FLUSH;
  assign two_words = opcode == OP_WRITE || opcode == OP_RAYGEN;
  assign word_target = decode_register(word[15:0]);
  assign word_index = decode_index(word[15:0]);
  assign at_header = word_valid && state == PARSE_HEADER;
  assign at_second = word_valid && state == PARSE_SECOND;

  assign write_fire = at_second && word_last && header_write;
  assign raygen_fire = at_second && word_last && !header_write;
  assign read_fire = at_header && word_last && (opcode == OP_READ || opcode == OP_READ_CLEAR);
  assign flush_fire = at_header && word_last && opcode == OP_FLUSH;

  always_comb begin
    state_next = state;
    if (word_valid) begin
      case (state)
        PARSE_HEADER: begin
          if (!word_last && known_opcode && two_words)
            state_next = PARSE_SECOND;
          else if (!word_last)
            state_next = PARSE_DROP;
        end
        default: begin
          if (word_last)
            state_next = PARSE_HEADER;
          else
            state_next = PARSE_DROP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= PARSE_HEADER;
    else
      state <= state_next;
  end

  // every response is raised by the packet's last word, the flush answer included
  assign respond_now = word_valid && word_last;

  always_comb begin
    respond_code = CODE_MALFORMED;
    respond_status = STATUS_MALFORMED;
    respond_address = header_address;
    if (state == PARSE_HEADER) begin
      respond_address = word[15:0];
      if (known_opcode && !two_words) begin
        respond_code = opcode[2:0];
        respond_status = word_target == REG_NONE && opcode != OP_FLUSH ? STATUS_UNKNOWN : STATUS_DONE;
      end
    end else if (state == PARSE_SECOND) begin
      respond_code = header_write ? OP_WRITE[2:0] : OP_RAYGEN[2:0];
      if (!header_write)
        respond_status = raygen_room || header_address == 16'd0 ? STATUS_DONE : STATUS_REFUSED;
      else if (header_target == REG_WEIGHTS || header_target == REG_WATERMARK || header_target == REG_IDLE_AGE)
        respond_status = STATUS_DONE;
      else if (header_target == REG_SPILL_BASE || header_target == REG_SLOTS)
        respond_status = write_refused ? STATUS_REFUSED : STATUS_DONE;
      else
        respond_status = STATUS_UNKNOWN;
    end
  end

  // header register
  assign header_load = at_header;

  rdb_clock_gate header_gate (
    .clk(clk),
    .enable(header_load),
    .test_en(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_write <= opcode == OP_WRITE;
    header_address <= word[15:0];
    header_group <= word[43:32];
    header_target <= word_target;
    header_index <= word_index;
  end

  // register writes take effect at the edge after the last word
  assign write_refused = header_target == REG_SPILL_BASE ? spill_base_valid : slot_written[header_index];
  assign write_weights = write_fire && header_target == REG_WEIGHTS;
  assign write_watermark = write_fire && header_target == REG_WATERMARK;
  assign write_idle_age = write_fire && header_target == REG_IDLE_AGE;
  assign write_spill_base = write_fire && header_target == REG_SPILL_BASE && !spill_base_valid;

  rdb_clock_gate weights_gate (
    .clk(clk),
    .enable(rst || write_weights),
    .test_en(scan_en),
    .gclk(weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (rst)
      weights <= 16'h1111;
    else
      weights <= word[15:0];
  end

  rdb_clock_gate idle_age_gate (
    .clk(clk),
    .enable(rst || write_idle_age),
    .test_en(scan_en),
    .gclk(idle_age_clk)
  );

  always_ff @(posedge idle_age_clk) begin
    if (rst)
      idle_age <= 16'd0;
    else
      idle_age <= word[15:0];
  end

  rdb_clock_gate spill_base_gate (
    .clk(clk),
    .enable(rst || write_spill_base),
    .test_en(scan_en),
    .gclk(spill_base_clk)
  );

  always_ff @(posedge spill_base_clk) begin
    if (rst) begin
      spill_base <= 32'd0;
      spill_base_valid <= 1'b0;
    end else begin
      spill_base <= word[39:8];
      spill_base_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      watermark <= 7'(BINS - 8);
    else if (write_watermark)
      watermark <= word[6:0];
  end

  // slot_load is sampled by the dispatch at the same edge as the write
  for (genvar n = 0; n < 10; n++) begin : slots
    logic       slot_clk;
    logic [7:0] count;
    logic       written;

    assign slot_load[n] = write_fire && header_target == REG_SLOTS && header_index == 4'(n) && !slot_written[n];

    rdb_clock_gate gate (
      .clk(clk),
      .enable(rst || slot_load[n]),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        count <= 8'd0;
        written <= 1'b0;
      end else begin
        count <= word[7:0];
        written <= 1'b1;
      end
    end

    assign slot_counts[n] = count;
    assign slot_written[n] = written;
  end

  assign slot_count = word[7:0];

  // a slot count above 0, so queued waves launch in time
  always_comb begin
    slots_given = 1'b0;
    for (int n = 0; n < 10; n++)
      slots_given = slots_given || slot_counts[n] != 8'd0;
  end

  assign slots_given_next = slots_given || (slot_load != 10'd0 && slot_count != 8'd0);

  // counter and LOST_RECORDS access, sampled at the second edge after the header
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_read <= 1'b0;
      counter_clear <= 1'b0;
      lost_clear <= 1'b0;
    end else begin
      counter_read <= read_fire && word_target == REG_COUNTER;
      counter_clear <= read_fire && word_target == REG_COUNTER && opcode == OP_READ_CLEAR;
      lost_clear <= read_fire && word_target == REG_LOST && opcode == OP_READ_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= word_index;
  end

  // counter select, one-hot by queue and kind
  always_ff @(posedge clk) begin
    for (int i = 0; i < 30; i++)
      counter_select[i] <= word_index == 4'(i / 3) && word[4:3] == 2'(i % 3);
  end

  // response pipeline, one fixed latency for every packet to keep packet order
  assign stage1_next = respond_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_next;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_code <= respond_code;
    stage1_status <= respond_status;
    stage1_address <= respond_address;
    stage1_target <= word_target;
    stage2_code <= stage1_code;
    stage2_status <= stage1_status;
    stage2_address <= stage1_address;
    stage2_counter <= stage1_target == REG_COUNTER;
  end

  always_comb begin
    slot_select = 17'd0;
    for (int n = 0; n < 10; n++)
      slot_select |= {17{stage1_index == 4'(n)}} & {slot_written[n], free_slots[8 * n +: 8], slot_counts[n]};
  end

  always_comb begin
    case (stage1_target)
      REG_ID: read_select = {8'd0, 8'(BINS), 8'd1, 16'h5244};
      REG_WEIGHTS: read_select = {24'd0, weights};
      REG_WATERMARK: read_select = {33'd0, watermark};
      REG_IDLE_AGE: read_select = {24'd0, idle_age};
      REG_SPILL_BASE: read_select = {spill_base, 7'd0, spill_base_valid};
      REG_STATUS: read_select = {6'd0, flush_pending, fab_ready, miss_level, 1'b0, slots_used, 1'b0, free_bins, 1'b0, open_bins};
      REG_LOST: read_select = {8'd0, lost_records};
      REG_SLOTS: read_select = {23'd0, slot_select};
      default: read_select = 40'd0;
    endcase
  end

  rdb_clock_gate read_local_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_en(scan_en),
    .gclk(read_local_clk)
  );

  always_ff @(posedge read_local_clk)
    read_local <= read_select;

  // response queue
  assign response_push = stage2_valid;
  assign response_head = response_queue[response_read_pointer];
  assign response_has_data = response_head.code == OP_READ[2:0] || response_head.code == OP_READ_CLEAR[2:0];
  assign response_load = !rsp_valid || rsp_ready;
  assign response_offer = response_count != 2'd0 && !response_wait;
  assign response_pop = response_load && response_offer && (response_second || !response_has_data);

  for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : response_entry
    rdb_clock_gate gate (
      .clk(clk),
      .enable(response_push && response_write_pointer == 1'(i)),
      .test_en(scan_en),
      .gclk(response_clk[i])
    );

    response_t value;

    always_ff @(posedge response_clk[i]) begin
      value.code <= stage2_code;
      value.status <= stage2_status;
      value.address <= stage2_address;
      value.data <= stage2_counter ? {8'd0, counter_value} : read_local;
    end

    assign response_queue[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write_pointer <= 1'b0;
      response_read_pointer <= 1'b0;
      response_count <= 2'd0;
      response_second <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
    end else begin
      response_write_pointer <= response_write_pointer ^ response_push;
      response_read_pointer <= response_read_pointer ^ response_pop;
      response_count <= response_count + 2'(response_push) - 2'(response_pop);
      if (response_load) begin
        rsp_valid <= response_offer;
        rsp_last <= response_offer && (response_second || !response_has_data);
        if (response_offer)
          response_second <= !response_second && response_has_data;
      end
    end
  end

  rdb_clock_gate rsp_data_gate (
    .clk(clk),
    .enable(response_load && response_offer),
    .test_en(scan_en),
    .gclk(rsp_data_clk)
  );

  always_ff @(posedge rsp_data_clk) begin
    if (response_second)
      rsp_data <= {24'd0, response_head.data};
    else
      rsp_data <= {
        response_head.code == CODE_MALFORMED ? 8'hFF : {5'b10000, response_head.code},
        6'd0, response_head.status, 32'd0, response_head.address
      };
  end

  // flush
  assign raygen_idle = raygen_level == 3'd0 && generator_state == GEN_IDLE;
  assign flush_done = flush_armed && flush_busy == 3'b000 && raygen_idle;
  assign flush_pending_next = flush_fire || (flush_pending && !flush_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start <= 1'b0;
      flush_pending <= 1'b0;
      flush_armed <= 1'b0;
    end else begin
      flush_start <= flush_fire;
      flush_pending <= flush_pending_next;
      flush_armed <= (flush_start || flush_armed) && !flush_done;
    end
  end

  // A flush answer waits in the response queue until two cycles after its snapshot has launched,
  // the latency of the response pipeline. While every slot count is still 0, a response queued
  // behind it releases it, because no wave can launch until a later packet writes a count.
  always_ff @(posedge clk) begin
    if (rst)
      flush_release <= 2'b00;
    else
      flush_release <= {flush_release[0], flush_done};
  end

  for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : response_hold
    always_ff @(posedge clk) begin
      if (rst)
        response_held[i] <= 1'b0;
      else if (response_push && response_write_pointer == 1'(i))
        response_held[i] <= stage2_code == OP_FLUSH[2:0];
      else if (flush_release[1])
        response_held[i] <= 1'b0;
    end
  end

  assign response_wait = response_held[response_read_pointer] && (slots_given || response_count == 2'd1);

  // command ready, decided only once the word in the port register is known
  assign responses_pending = 3'(stage1_next) + 3'(stage1_valid) + 3'(stage2_valid) + 3'(response_count);

  always_ff @(posedge clk) begin
    if (rst)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= !word_taken && responses_pending < 3'(RESPONSE_DEPTH)
                   && !(slots_given_next && (flush_pending_next || raygen_level_next == 3'd4));
  end

  // ray-generation queue
  assign raygen_head = raygen_queue[raygen_read_pointer];
  // a descriptor meets a full queue only while every slot count is 0, and is then refused
  assign raygen_room = raygen_level != 3'd4 || raygen_pop;
  assign raygen_push = raygen_fire && header_address != 16'd0 && raygen_room;
  assign raygen_level_next = raygen_level + 3'(raygen_push) - 3'(raygen_pop);

  for (genvar i = 0; i < 4; i++) begin : raygen_entry
    rdb_clock_gate gate (
      .clk(clk),
      .enable(raygen_push && raygen_write_pointer == 2'(i)),
      .test_en(scan_en),
      .gclk(raygen_clk[i])
    );

    logic [59:0] value;

    always_ff @(posedge raygen_clk[i])
      value <= {header_group, header_address, word[31:0]};

    assign raygen_queue[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raygen_write_pointer <= 2'd0;
      raygen_read_pointer <= 2'd0;
      raygen_level <= 3'd0;
    end else begin
      raygen_write_pointer <= raygen_write_pointer + 2'(raygen_push);
      raygen_read_pointer <= raygen_read_pointer + 2'(raygen_pop);
      raygen_level <= raygen_level_next;
    end
  end

  // ray-generation wave source
  assign generator_remaining_next = generator_remaining[15:3] != 13'd0 ? generator_remaining - 16'd8 : 16'd0;
  assign raygen_pop = raygen_level != 3'd0
                      && (generator_state == GEN_IDLE
                          || (generator_state == GEN_BEATS && beat_index == 2'd3 && generator_remaining_next == 16'd0));
  assign generator_advance = generator_state == GEN_BEATS;

  always_ff @(posedge clk) begin
    if (rst) begin
      generator_state <= GEN_IDLE;
      beat_index <= 2'd0;
    end else begin
      case (generator_state)
        GEN_IDLE: begin
          if (raygen_pop)
            generator_state <= GEN_REQUEST;
        end
        GEN_REQUEST: begin
          if (wave_grant) begin
            generator_state <= GEN_BEATS;
            beat_index <= 2'd0;
          end
        end
        default: begin
          beat_index <= beat_index + 2'd1;
          if (beat_index == 2'd3 && (raygen_pop || generator_remaining_next != 16'd0))
            generator_state <= GEN_REQUEST;
          else if (beat_index == 2'd3)
            generator_state <= GEN_IDLE;
        end
      endcase
    end
  end

  rdb_clock_gate generator_gate (
    .clk(clk),
    .enable(raygen_pop || generator_advance),
    .test_en(scan_en),
    .gclk(generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    if (raygen_pop) begin
      generator_remaining <= raygen_head[47:32];
      generator_high <= raygen_head[31:3];
    end else begin
      generator_remaining <= generator_remaining_next;
      generator_high <= generator_high_next;
    end
  end

  assign generator_high_next = generator_high + 29'd1;

  rdb_clock_gate descriptor_gate (
    .clk(clk),
    .enable(raygen_pop),
    .test_en(scan_en),
    .gclk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    generator_group <= raygen_head[59:48];
    generator_low <= raygen_head[2:0];
  end

  assign wave_req = generator_state == GEN_REQUEST;
  assign beat_valid = generator_state == GEN_BEATS;
  assign beat_last = beat_index == 2'd3;
  assign beat_group = generator_group;
  assign beat_lanes = generator_remaining[15:3] != 13'd0 ? 8'hFF : 8'((9'd1 << generator_remaining[2:0]) - 9'd1);

  // lane j carries index base + 8m + j, so each lane picks the high part with or without the carry
  for (genvar j = 0; j < 8; j++) begin : lane
    logic [3:0] low_sum;

    assign low_sum = {1'b0, generator_low} + 4'(j);
    assign beat_data[64 * j +: 64] = {20'd0, generator_group, low_sum[3] ? generator_high_next : generator_high, low_sum[2:0]};
  end

endmodule
