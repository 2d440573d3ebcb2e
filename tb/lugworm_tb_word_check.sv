// Settling check of the oscillator word, bound into the midamble estimator
module lugworm_tb_word_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic       osc_valid,
  input logic [4:0] upper
);

  import lugworm_tb_pkg::*;

  logic [4:0] upper_at_load;
  logic [4:0] upper_before_load;
  longint     loads_checked = 0;

  // Limit from the registered upper bits
  // The word's lower bits are limited from its upper bits as they stood one edge earlier, so a word is settled only
  // if its upper bits did not change at the edge before the one that loads osc_word and sent_word. osc_valid rises
  // at that load, so the check runs one edge later on the two samples taken before it.
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && osc_valid === 1'b1) begin
      loads_checked++;
      if ($isunknown(upper_at_load) || upper_at_load !== upper_before_load)
        fail($sformatf("oscillator word loaded with its upper bits %b changed from %b at the edge before in %m",
                       upper_at_load, upper_before_load));
    end
    upper_before_load <= upper_at_load;
    upper_at_load <= upper;
  end

  final
    $display("word settling check: %0d loads checked", loads_checked);

endmodule
