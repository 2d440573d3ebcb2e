// Whether any macro port clock has been seen gated, shared by the clock checks of all ten macros

package lugworm_sram_clock_state;

  bit     gated = 0;
  longint deselected_edges = 0;

endpackage
