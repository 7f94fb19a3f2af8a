module rdb_wave_former #(
  parameter int BINS = 64,
  localparam int BIN_W = $clog2(BINS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              pick_valid,
  input  logic [BIN_W-1:0]  pick_bin,
  input  logic              pick_half,
  input  logic [5:0]        pick_count,
  input  logic [2:0]        pick_rot,
  input  logic [11:0]       pick_group,
  output logic              pick_take,
  input  logic [5:0]        lost_low,

  input  logic              window_ok,
  input  logic              spill_read_req,
  input  logic              spill_read_grant,
  output logic              wave_read,
  output logic [7:0]        wave_row,
  output logic              wave_pending,
  input  logic [511:0]      rd_data,

  output logic              wave_done,
  output logic [BIN_W-1:0]  wave_done_bin,

  output logic              wave_req,
  input  logic              wave_grant,
  output logic              beat_valid,
  output logic              beat_last,
  output logic [7:0]        beat_lanes,
  output logic [11:0]       beat_group,
  output logic [511:0]      beat_data
);

  localparam int ROWS = 2048 / BINS / 8;

  logic             reading;
  logic [1:0]       row_index;
  logic [BIN_W-1:0] wave_bin;
  logic             wave_half;
  logic [5:0]       wave_count;
  logic [5:0]       wave_low;
  logic [2:0]       wave_rot;
  logic [4:0]       spill_wait;
  logic             yield;

  // a spill read kept out for sixteen cycles gets one turn
  always_ff @(posedge clk) begin
    if (rst) begin
      spill_wait <= 5'd0;
      yield <= 1'b0;
    end else begin
      if (spill_read_grant || !spill_read_req) begin
        spill_wait <= 5'd0;
      end else if (spill_wait != 5'd16) begin
        spill_wait <= spill_wait + 5'd1;
      end
      if (spill_read_grant) begin
        yield <= 1'b0;
      end else if (spill_wait == 5'd16) begin
        yield <= 1'b1;
      end
    end
  end

  assign wave_req = pick_valid && !reading && window_ok && !yield;
  assign wave_pending = wave_req;
  assign pick_take = wave_grant;

  // row reads
  logic [BIN_W-1:0] read_bin;
  logic             read_half;
  logic [1:0]       read_index;
  logic [5:0]       read_count;
  logic [5:0]       read_low;
  logic [2:0]       read_rot;

  always_comb begin
    if (reading) begin
      read_bin = wave_bin;
      read_half = wave_half;
      read_index = row_index;
      read_count = wave_count;
      read_low = wave_low;
      read_rot = wave_rot;
    end else begin
      read_bin = pick_bin;
      read_half = pick_half;
      read_index = 2'd0;
      read_count = pick_count;
      read_low = pick_half ? 6'd0 : lost_low;
      read_rot = pick_rot;
    end
    wave_read = wave_grant || reading;
    wave_row = 8'(read_bin) * 8'(ROWS) + (read_half ? 8'd4 : 8'd0) + 8'(read_index);
  end

  logic [7:0] read_lanes;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [5:0] entry;
      entry = {1'b0, read_index, 3'(3'(j) - read_rot)};
      read_lanes[j] = entry >= read_low && entry < read_count;
    end
  end

  logic info_gclk;

  rdb_clock_gate info_gate (
    .clk(clk),
    .enable(wave_grant),
    .test_en(scan_en),
    .gclk(info_gclk)
  );

  always_ff @(posedge info_gclk) begin
    wave_bin <= pick_bin;
    wave_half <= pick_half;
    wave_count <= pick_count;
    wave_low <= pick_half ? 6'd0 : lost_low;
    wave_rot <= pick_rot;
    beat_group <= pick_group;
  end

  // the bank macros take the read one edge after it is issued, so beats trail the reads by two
  logic       row_valid;
  logic       row_last;
  logic [7:0] row_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      row_index <= 2'd0;
      row_valid <= 1'b0;
      row_last <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      wave_done <= 1'b0;
    end else begin
      if (wave_read) begin
        row_index <= read_index + 2'd1;
      end
      reading <= wave_read && read_index != 2'd3;
      row_valid <= wave_read;
      row_last <= wave_read && read_index == 2'd3;
      beat_valid <= row_valid;
      beat_last <= row_last;
      wave_done <= wave_read && read_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    row_lanes <= read_lanes;
    beat_lanes <= row_lanes;
    wave_done_bin <= read_bin;
  end

  assign beat_data = rd_data;

endmodule
