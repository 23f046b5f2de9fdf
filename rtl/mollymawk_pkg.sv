// Shared constants of the back end

package mollymawk_pkg;

  // Tag bits carried with every bin and sideband-bin
  localparam int TAG_WIDTH = 7;
  localparam int TAG_W_FIRST = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST = 2;
  localparam int TAG_A_FIRST = 3;
  localparam int TAG_DUMP = 4;
  localparam int TAG_DUMP_WRITE = 5;
  localparam int TAG_CFG_LOAD = 6;

  // Least gap in core cycles between the last passed bin and a new spectrum
  localparam int SPECTRUM_GAP = 5;

endpackage
