// Range check of one table index, bound into the RTL modules that read tables
module lugworm_tb_index_check #(
  parameter string Table = "",
  parameter int Width = 8,
  parameter int Low = 0,
  parameter int High = 0
) (
  input logic             clk,
  input logic             core_rst_n,
  input logic             used,
  input logic [Width-1:0] index
);

  import lugworm_tb_pkg::*;

  initial
    index_checks_bound++;

  // Sampled before the edge's updates, so the index is the one that the edge reads
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && used === 1'b1) begin
      index_checks_made++;
      if ($isunknown(index) || int'(index) < Low || int'(index) > High)
        fail($sformatf("%s index %0d outside %0d to %0d in %m", Table, index, Low, High));
    end
  end

endmodule
