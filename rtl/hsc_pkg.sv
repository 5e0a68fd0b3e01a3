// Shared sizes
package hsc_pkg;

  // Quarter-wave table depth, 128 to 512
  parameter int QW_DEPTH = 128;

endpackage
