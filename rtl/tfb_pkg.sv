// ----------------------------------------------------------------------------
// tfb_pkg.sv
// Design-wide sizing parameter
// ----------------------------------------------------------------------------

package tfb_pkg;

  // FIR tap matrices of every lane, set from the first synthesis counts
  localparam int FIR_TAPS = 3;

endpackage
