`timescale 1ns/1ps

module rdb_tb_units
  import rdb_model_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       launch_valid,
  input  logic [1:0] launch_beat,
  input  logic       launch_last,
  input  logic [3:0] launch_cu,
  output logic [9:0] launch_credit
);

  int capacity [10];
  int in_flight [10];
  int delay_low = 8;
  int delay_high = 40;
  bit hold [10];
  int held [10];
  int release_count [10];
  int owed [10];
  longint due_cycle [$];
  int due_unit [$];
  int pulse_at_edge [10];
  int edge_count;
  int waves_received [10];
  int waves_discarded;
  bit receiving;
  rdb_random random;

  initial random = new(32'h5eed_0001);

  always @(posedge core_clk) begin
    launch_credit <= '0;

    // the slot logic shares the core reset and drops a wave that has no last beat
    if (!core_rst_n) begin
      edge_count = 0;
      if (receiving)
        waves_discarded++;
      receiving = 0;
      due_cycle.delete();
      due_unit.delete();
      for (int n = 0; n < 10; n++) begin
        capacity[n] = 0;
        in_flight[n] = 0;
        held[n] = 0;
        owed[n] = 0;
        release_count[n] = 0;
      end
    end else begin
      edge_count++;

      if (launch_valid && launch_cu < 10) begin
        if (launch_beat == 0) begin
          if (in_flight[launch_cu] >= capacity[launch_cu])
            fail($sformatf("compute unit %0d received a wave with %0d of its %0d slots in use",
                           launch_cu, in_flight[launch_cu], capacity[launch_cu]));
          in_flight[launch_cu]++;
          receiving = 1;
        end
        if (launch_last && receiving) begin
          receiving = 0;
          waves_received[launch_cu]++;
          if (hold[launch_cu])
            held[launch_cu]++;
          else begin
            due_cycle.push_back(cycle + random.range(delay_low, delay_high));
            due_unit.push_back(launch_cu);
          end
        end
      end

      // credits fall due in order of their waves, and a unit returns one a cycle
      while (due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
        owed[due_unit[0]]++;
        void'(due_cycle.pop_front());
        void'(due_unit.pop_front());
      end
      for (int n = 0; n < 10; n++) begin
        if (release_count[n] > 0 && held[n] > 0) begin
          int count;
          count = release_count[n] < held[n] ? release_count[n] : held[n];
          owed[n] += count;
          held[n] -= count;
          release_count[n] -= count;
        end
        if (owed[n] > 0) begin
          launch_credit[n] <= 1;
          owed[n]--;
          in_flight[n]--;
        end
        if (pulse_at_edge[n] != 0 && edge_count + 1 == pulse_at_edge[n])
          launch_credit[n] <= 1;
      end
    end
  end

endmodule
