module rdb_bank_sched #(
  parameter int BINS = 64,
  localparam int BIN_W = $clog2(BINS),
  localparam int HALVES = 2048 / BINS / 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [1:0]           write_valid,
  input  logic                 write_push,
  input  logic [5:0]           write_bank,
  input  logic [15:0]          write_row,
  input  logic [127:0]         write_data,
  input  logic [2*BIN_W-1:0]   write_bin,
  output logic                 write_room_ok,

  input  logic                 fill_valid,
  input  logic [7:0]           fill_row,
  input  logic                 fill_upper,
  input  logic [3:0]           fill_enable,
  input  logic [255:0]         fill_data,
  output logic                 fill_accept,
  output logic                 fill_queued,

  input  logic                 wave_read,
  input  logic [7:0]           wave_row,
  input  logic                 wave_pending,
  output logic                 window_ok,

  input  logic                 spill_read_req,
  input  logic [7:0]           spill_row,
  output logic                 spill_read_grant,

  input  logic [2*BIN_W-1:0]   probe_bin,
  input  logic [1:0]           probe_half,
  output logic [1:0]           probe_clear,

  output logic [7:0]           ram_ce,
  output logic [7:0]           ram_we,
  output logic [63:0]          ram_addr,
  output logic [511:0]         ram_wd
);

  localparam int DEPTH = 4;

  // write queues
  logic [7:0][2:0]                    queue_count;
  logic [7:0][DEPTH-1:0][7:0]         queue_row;
  logic [7:0][DEPTH-1:0][63:0]        queue_data;
  logic [7:0][DEPTH-1:0][BIN_W-1:0]   queue_bin;
  logic [7:0][DEPTH-1:0]              queue_fill;

  // head entry whose write sits in the macro input register
  logic [7:0] issued;
  logic [7:0] pop;

  assign pop = issued;

  // One hit write that finds its bank's queue full waits in a spare entry shared by all banks, so
  // a wave read does not stop the match when a single queue overflows. The spare goes first into
  // its bank's queue when that queue has room.
  logic             spare_valid;
  logic [2:0]       spare_bank;
  logic [7:0]       spare_row;
  logic [63:0]      spare_data;
  logic [BIN_W-1:0] spare_bin;

  // room for this cycle's writes, counting the head written in this cycle
  logic [7:0][2:0] room;
  logic [7:0][2:0] avail;
  logic [7:0][1:0] write_need;
  logic [7:0]      spare_here;
  logic [7:0]      fill_ok;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      room[q] = 3'(DEPTH) - queue_count[q] + 3'(issued[q]);
      spare_here[q] = spare_valid && spare_bank == 3'(q);
      avail[q] = room[q] - 3'(spare_here[q] && room[q] != 3'd0);
      write_need[q] = 2'(write_valid[0] && write_bank[2:0] == 3'(q)) + 2'(write_valid[1] && write_bank[5:3] == 3'(q));
      fill_ok[q] = !(fill_upper == q[2] && fill_enable[q % 4]) || 3'(write_need[q]) + 3'(spare_here[q]) + 3'd1 <= room[q];
    end
  end

  logic [1:0] write_fit;
  logic [1:0] write_spare;
  logic       spare_drain;
  logic       spare_free;

  always_comb begin
    write_fit[0] = avail[write_bank[2:0]] != 3'd0;
    write_fit[1] = avail[write_bank[5:3]] > 3'(write_valid[0] && write_bank[2:0] == write_bank[5:3]);
    write_spare = write_valid & ~write_fit;
    spare_drain = spare_valid && room[spare_bank] != 3'd0;
    spare_free = !spare_valid || spare_drain;
  end

  assign write_room_ok = write_spare == 2'b00 || (write_spare != 2'b11 && spare_free);
  assign fill_accept = fill_valid && (&fill_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= (spare_valid && !spare_drain) || (write_push && write_spare != 2'b00);
    end
  end

  logic spare_gclk;

  rdb_clock_gate spare_gate (
    .clk(clk),
    .enable(write_push && write_spare != 2'b00),
    .test_en(scan_en),
    .gclk(spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_bank <= write_spare[0] ? write_bank[2:0] : write_bank[5:3];
    spare_row <= write_spare[0] ? write_row[7:0] : write_row[15:8];
    spare_data <= write_spare[0] ? write_data[63:0] : write_data[127:64];
    spare_bin <= write_spare[0] ? write_bin[BIN_W-1:0] : write_bin[2*BIN_W-1:BIN_W];
  end

  // read arbitration
  logic [6:0] read_history;
  logic [2:0] history_sum;

  always_comb begin
    history_sum = '0;
    for (int i = 0; i < 7; i++) begin
      history_sum += 3'(read_history[i]);
    end
  end

  assign window_ok = read_history[3:0] == 4'd0;
  assign spill_read_grant = spill_read_req && !wave_read && !wave_pending && history_sum <= 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[5:0], wave_read || spill_read_grant};
    end
  end

  // macro input registers: a read, or the oldest write not yet issued
  logic [7:0] read_here;
  logic [7:0] write_issue;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      read_here[q] = wave_read || spill_read_grant;
      write_issue[q] = !read_here[q] && queue_count[q] > 3'(issued[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      ram_ce <= '0;
    end else begin
      issued <= write_issue;
      ram_ce <= read_here | write_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      ram_we[q] <= !read_here[q];
      if (wave_read) begin
        ram_addr[8*q +: 8] <= wave_row;
      end else if (read_here[q]) begin
        ram_addr[8*q +: 8] <= spill_row;
      end else begin
        ram_addr[8*q +: 8] <= issued[q] ? queue_row[q][1] : queue_row[q][0];
      end
    end
  end

  // the issued write is at the head when the macro takes it
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      ram_wd[64*q +: 64] = queue_data[q][0];
    end
  end

  // writes still owed to the banks, for the ready list and the spill drain
  logic [7:0][DEPTH-1:0] owed;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int i = 0; i < DEPTH; i++) begin
        owed[q][i] = 3'(i) < queue_count[q] && !queue_fill[q][i]
                     && !(i == 0 && (issued[q] || write_issue[q]))
                     && !(i == 1 && issued[q] && write_issue[q]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      probe_clear[p] = !(spare_valid && spare_bin == probe_bin[BIN_W*p +: BIN_W]
                         && (HALVES == 1 || spare_row[2] == probe_half[p]));
      for (int q = 0; q < 8; q++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (owed[q][i] && queue_bin[q][i] == probe_bin[BIN_W*p +: BIN_W]
              && (HALVES == 1 || queue_row[q][i][2] == probe_half[p])) begin
            probe_clear[p] = 1'b0;
          end
        end
      end
    end
  end

  // writes entering each queue, in order: spare, port 0, port 1, fill
  logic [7:0]      spare_in;
  logic [7:0][1:0] port_in;
  logic [7:0]      fill_in;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      spare_in[q] = spare_drain && spare_here[q];
      for (int p = 0; p < 2; p++) begin
        port_in[q][p] = write_push && write_fit[p] && write_valid[p] && write_bank[3*p +: 3] == 3'(q);
      end
      fill_in[q] = fill_accept && fill_upper == q[2] && fill_enable[q % 4];
    end
  end

  // source of each entry, one-hot: the entry above on a pop, or one incoming write
  logic [7:0][DEPTH-1:0] take_next;
  logic [7:0][DEPTH-1:0] take_spare;
  logic [7:0][DEPTH-1:0] take_port0;
  logic [7:0][DEPTH-1:0] take_port1;
  logic [7:0][DEPTH-1:0] take_fill;
  logic [7:0][2:0]       count_next;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [1:0] spare_slot;
      logic [1:0] port0_slot;
      logic [1:0] port1_slot;
      logic [1:0] fill_slot;

      spare_slot = queue_count[q][1:0] - 2'(pop[q]);
      port0_slot = spare_slot + 2'(spare_in[q]);
      port1_slot = port0_slot + 2'(port_in[q][0]);
      fill_slot = port1_slot + 2'(port_in[q][1]);
      for (int i = 0; i < DEPTH; i++) begin
        take_next[q][i] = pop[q] && i < DEPTH - 1 && 3'(i + 1) < queue_count[q];
        take_spare[q][i] = spare_in[q] && spare_slot == 2'(i);
        take_port0[q][i] = port_in[q][0] && port0_slot == 2'(i);
        take_port1[q][i] = port_in[q][1] && port1_slot == 2'(i);
        take_fill[q][i] = fill_in[q] && fill_slot == 2'(i);
      end
      count_next[q] = queue_count[q] - 3'(pop[q]) + 3'(spare_in[q]) + 3'(port_in[q][0])
                      + 3'(port_in[q][1]) + 3'(fill_in[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : bank
    for (genvar i = 0; i < DEPTH; i++) begin : entry
      localparam int NEXT = i < DEPTH - 1 ? i + 1 : i;

      logic             entry_gclk;
      logic [7:0]       row;
      logic [63:0]      data;
      logic [BIN_W-1:0] bin;
      logic             fill;

      rdb_clock_gate gate (
        .clk(clk),
        .enable(take_next[q][i] || take_spare[q][i] || take_port0[q][i] || take_port1[q][i] || take_fill[q][i]),
        .test_en(scan_en),
        .gclk(entry_gclk)
      );

      // The selects are one-hot, so the sources are merged by an and-or. A priority chain of the
      // same sources cost about twice the cells.
      always_ff @(posedge entry_gclk) begin
        row <= {8{take_next[q][i]}} & queue_row[q][NEXT]
               | {8{take_spare[q][i]}} & spare_row
               | {8{take_port0[q][i]}} & write_row[7:0]
               | {8{take_port1[q][i]}} & write_row[15:8]
               | {8{take_fill[q][i]}} & fill_row;
        data <= {64{take_next[q][i]}} & queue_data[q][NEXT]
                | {64{take_spare[q][i]}} & spare_data
                | {64{take_port0[q][i]}} & write_data[63:0]
                | {64{take_port1[q][i]}} & write_data[127:64]
                | {64{take_fill[q][i]}} & fill_data[64*(q % 4) +: 64];
        bin <= {BIN_W{take_next[q][i]}} & queue_bin[q][NEXT]
               | {BIN_W{take_spare[q][i]}} & spare_bin
               | {BIN_W{take_port0[q][i]}} & write_bin[BIN_W-1:0]
               | {BIN_W{take_port1[q][i]}} & write_bin[2*BIN_W-1:BIN_W];
        fill <= take_next[q][i] && queue_fill[q][NEXT] || take_fill[q][i];
      end

      assign queue_row[q][i] = row;
      assign queue_data[q][i] = data;
      assign queue_bin[q][i] = bin;
      assign queue_fill[q][i] = fill;
    end
  end

  // fill writes not yet issued
  always_comb begin
    fill_queued = 1'b0;
    for (int q = 0; q < 8; q++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (3'(i) < queue_count[q] && queue_fill[q][i] && !(i == 0 && issued[q])) begin
          fill_queued = 1'b1;
        end
      end
    end
  end

endmodule
