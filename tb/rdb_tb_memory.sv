`timescale 1ns/1ps

module rdb_tb_memory
  import rdb_model_pkg::*;
(
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,
  input  logic         fab_req_valid,
  input  logic         fab_req_write,
  input  logic [39:0]  fab_req_addr,
  input  logic [255:0] fab_req_data,
  output logic         fab_req_credit,
  output logic         fab_fill_valid,
  output logic [255:0] fab_fill_data,
  input  logic         fab_fill_credit
);

  int initial_credits = 8;
  int credit_delay_low = 2;
  int credit_delay_high = 12;
  int fill_delay_low = 20;
  int fill_delay_high = 50;
  int beat_gap_low = 0;
  int beat_gap_high = 0;
  bit strict_credits;
  int credits_released;
  bit early_pulse;
  int seed = 1;

  logic [255:0] storage [longint];
  int credits_held;
  int credits_to_give;
  longint credit_due [$];
  int credits_withheld;
  int words_since_reset;
  longint read_due [$];
  logic [255:0] read_words [$];
  int read_beat;
  int fill_credits = 4;
  int pending_beats;
  int old_beats;
  longint old_beats_since;
  bit core_was_low;
  longint next_beat_cycle;
  int edge_count;
  int beats_delivered;
  int reads_accepted;
  int writes_accepted;
  rdb_random random;

  initial random = new(32'h0bad_cafe);

  function automatic logic [255:0] unwritten(logic [39:0] address);
    return {4{~address[31:0], address[31:0]}};
  endfunction

  always @(posedge fab_clk) begin
    fab_req_credit <= 0;
    fab_fill_valid <= 0;
    fab_fill_data <= '0;

    // core reset seen from the fabric side: beats already requested are stale
    if (!core_rst_n && !core_was_low) begin
      old_beats = pending_beats;
      old_beats_since = fab_cycle;
    end
    core_was_low = !core_rst_n;

    if (!fab_rst_n) begin
      credits_held = 0;
      credits_to_give = initial_credits;
      credit_due.delete();
      credits_withheld = 0;
      words_since_reset = 0;
      read_due.delete();
      read_words.delete();
      read_beat = 0;
      fill_credits = 4;
      pending_beats = 0;
      old_beats = 0;
      edge_count = 0;
      next_beat_cycle = 0;
    end else begin
      edge_count++;

      if (fab_fill_credit) begin
        fill_credits++;
        if (fill_credits > 4)
          fail($sformatf("fab_fill_credit pulse at fabric cycle %0d returns more credits than beats delivered", fab_cycle));
      end

      if (fab_req_valid) begin
        if (credits_held <= 0)
          fail($sformatf("request word at fabric cycle %0d (address %h) sent without a request credit", fab_cycle, fab_req_addr));
        else
          credits_held--;
        if (old_beats > 0 && fab_cycle > old_beats_since + 8)
          fail($sformatf("request word at fabric cycle %0d while %0d fill beats from before the core reset are outstanding",
                         fab_cycle, old_beats));
        words_since_reset++;
        if (fab_req_write) begin
          storage[fab_req_addr] = fab_req_data;
          writes_accepted++;
        end else begin
          longint due;
          due = fab_cycle + random.range(fill_delay_low, fill_delay_high);
          for (int k = 0; k < 8; k++) begin
            logic [39:0] address;
            address = fab_req_addr + 40'(32 * k);
            read_due.push_back(due);
            read_words.push_back(storage.exists(address) ? storage[address] : unwritten(address));
          end
          pending_beats += 8;
          reads_accepted++;
        end
        if (strict_credits)
          credits_withheld++;
        else
          credit_due.push_back(fab_cycle + random.range(credit_delay_low, credit_delay_high));
      end

      // strict mode withholds every returned credit until the test ends it, so a block that
      // missed one initial pulse stalls and one that counted an extra pulse overruns
      if (!strict_credits && credits_withheld > 0) begin
        for (int i = 0; i < credits_withheld; i++)
          credit_due.push_back(fab_cycle + random.range(credit_delay_low, credit_delay_high));
        credits_withheld = 0;
      end
      while (strict_credits && credits_released > 0 && credits_withheld > 0) begin
        credit_due.push_back(fab_cycle + random.range(credit_delay_low, credit_delay_high));
        credits_withheld--;
        credits_released--;
      end

      if (early_pulse && edge_count == 1)
        fab_req_credit <= 1;
      else if (edge_count >= 2 && credits_to_give > 0) begin
        fab_req_credit <= 1;
        credits_to_give--;
        credits_held++;
      end else if (credit_due.size() > 0 && credit_due[0] <= fab_cycle) begin
        fab_req_credit <= 1;
        void'(credit_due.pop_front());
        credits_held++;
      end

      if (read_due.size() > 0 && read_due[0] <= fab_cycle && fill_credits > 0 && fab_cycle >= next_beat_cycle) begin
        fab_fill_valid <= 1;
        fab_fill_data <= read_words.pop_front();
        void'(read_due.pop_front());
        fill_credits--;
        pending_beats--;
        beats_delivered++;
        if (old_beats > 0)
          old_beats--;
        next_beat_cycle = fab_cycle + 1 + random.range(beat_gap_low, beat_gap_high);
      end
    end
  end

endmodule
