module rdb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic release_meta;
  logic release_stable;

  always_ff @(posedge clk) begin
    release_meta <= rst_n_in;
    release_stable <= release_meta;
  end

  // scan shift and capture take the reset port directly
  assign rst = test_mode ? !rst_n_in : !release_stable;

endmodule
