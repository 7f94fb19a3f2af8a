module rdb_miss_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   miss_valid,
  input  logic [127:0] miss_record,
  output logic [1:0]   miss_take,
  output logic [7:0]   level,

  input  logic         flush_start,
  output logic         flush_busy,

  output logic         wave_req,
  input  logic         wave_grant,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [7:0]   beat_lanes,
  output logic [11:0]  beat_group,
  output logic [511:0] beat_data
);

  logic         full_q;
  logic [6:0]   write_addr;
  logic [6:0]   read_addr;
  logic [7:0]   queued;
  logic [7:0]   queued_next;
  logic         write;
  logic [63:0]  write_record;
  logic         issue;
  logic [63:0]  read_data;

  logic [5:0]   stage_pos;
  logic [5:0]   stage_pos_next;
  logic         stage_is_head;
  logic         land_valid;
  logic [4:0]   land_pos;
  logic [63:0]  staged [32];

  logic         head_req;
  logic [3:0]   send_select;
  logic         sending;
  logic [1:0]   send_beat;
  logic [5:0]   head_count;
  logic         head_present;
  logic [2:0]   released_rows;
  logic         row_free;

  logic         promote;
  logic         promote_whole;
  logic         promote_full;
  logic         promote_early;
  logic         promote_partial;

  logic         finish;
  logic [7:0]   held;
  logic [7:0]   held_next;
  logic [7:0]   remaining;
  logic [7:0]   remaining_next;
  logic         flush_busy_q;

  // queue write, port 0 first
  assign miss_take[0] = miss_valid[0] && !full_q;
  assign miss_take[1] = miss_valid[1] && !miss_valid[0] && !full_q;
  assign write = miss_take != 2'b00;
  assign write_record = miss_valid[0] ? miss_record[63:0] : miss_record[127:64];

  assign queued_next = queued + 8'(write) - 8'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= 7'd0;
      read_addr <= 7'd0;
      queued <= 8'd0;
      full_q <= 1'b1;
    end else begin
      write_addr <= write_addr + 7'(write);
      read_addr <= read_addr + 7'(issue);
      queued <= queued_next;
      full_q <= queued_next == 8'd128;
    end
  end

  rdb_miss_ram ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(issue),
    .read_addr(read_addr),
    .read_data(read_data),
    .write_en(write),
    .write_addr(write_addr),
    .write_data(write_record)
  );

  assign level = queued;

  // rows of the head wave that a read issued now may overwrite when its data lands at the next edge
  assign head_present = head_req || sending;

  always_comb begin
    if (sending)
      released_rows = send_beat == 2'd3 ? 3'd4 : {1'b0, send_beat} + 3'd2;
    else if (wave_grant)
      released_rows = 3'd1;
    else
      released_rows = 3'd0;
  end

  assign row_free = !head_present || stage_is_head || {1'b0, stage_pos[4:3]} < released_rows;

  // staging reads
  assign issue = queued != 8'd0 && !stage_pos[5] && row_free;
  assign stage_pos_next = stage_pos + 6'(issue);

  // a wave may request once 28 reads are issued and the rest are queued, because the
  // remaining reads then land ahead of the beats that carry them even with an immediate grant
  assign promote_full = stage_pos[5];
  assign promote_early = stage_pos[4:2] == 3'b111 && queued >= 8'd32 - {2'b00, stage_pos};
  assign promote_partial = flush_busy_q && stage_pos != 6'd0 && remaining <= {2'b00, stage_pos};
  assign promote_whole = promote_full || promote_early;
  assign promote = !head_present && !stage_is_head && (promote_whole || promote_partial);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pos <= 6'd0;
      stage_is_head <= 1'b0;
    end else if (promote && !promote_whole) begin
      stage_pos <= 6'd0;
      stage_is_head <= 1'b0;
    end else if (stage_pos_next[5] && (stage_is_head || promote)) begin
      stage_pos <= 6'd0;
      stage_is_head <= 1'b0;
    end else begin
      stage_pos <= stage_pos_next;
      if (promote)
        stage_is_head <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      land_valid <= 1'b0;
    else
      land_valid <= issue;
    land_pos <= stage_pos[4:0];
  end

  // Records are held inverted, so that the beat select takes the true value from the QN pins
  // of the approved flip-flops without an inverter per bit.
  for (genvar i = 0; i < 32; i++) begin : record
    logic record_clk;
    logic [63:0] value;

    rdb_clock_gate gate (
      .clk(clk),
      .enable(land_valid && land_pos == 5'(i)),
      .test_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk)
      value <= ~read_data;

    assign staged[i] = ~value;
  end

  // head wave, one select bit per beat
  always_ff @(posedge clk) begin
    if (rst) begin
      head_req <= 1'b0;
      send_select <= 4'd0;
    end else begin
      if (promote)
        head_req <= 1'b1;
      else if (wave_grant)
        head_req <= 1'b0;

      if (wave_grant)
        send_select <= 4'b0001;
      else
        send_select <= {send_select[2:0], 1'b0};
    end
  end

  assign sending = send_select != 4'd0;
  assign send_beat = {send_select[3] || send_select[2], send_select[3] || send_select[1]};

  always_ff @(posedge clk)
    if (promote)
      head_count <= promote_whole ? 6'd32 : stage_pos_next;

  assign wave_req = head_req;
  assign beat_valid = sending;
  assign beat_last = send_select[3];
  assign beat_group = 12'd0;

  // The data is zero outside a wave, because the dispatch unit's class select takes the miss
  // data without a gate of its own.
  for (genvar j = 0; j < 8; j++) begin : lane
    assign beat_lanes[j] = {send_beat, 3'(j)} < head_count[4:0] || head_count[5];

    always_comb begin
      beat_data[64 * j +: 64] = 64'd0;
      for (int k = 0; k < 4; k++)
        beat_data[64 * j +: 64] = beat_data[64 * j +: 64] | (staged[8 * k + j] & {64{send_select[k]}});
    end
  end

  // flush snapshot of every miss taken and not yet launched
  assign finish = send_select[3];
  assign held_next = held + 8'(write) - (finish ? {2'b00, head_count} : 8'd0);

  always_comb begin
    if (flush_start)
      remaining_next = held_next;
    else if (finish)
      remaining_next = remaining > {2'b00, head_count} ? remaining - {2'b00, head_count} : 8'd0;
    else
      remaining_next = remaining;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 8'd0;
      remaining <= 8'd0;
      flush_busy_q <= 1'b0;
    end else begin
      held <= held_next;
      remaining <= remaining_next;
      flush_busy_q <= remaining_next != 8'd0;
    end
  end

  assign flush_busy = flush_busy_q;

endmodule
