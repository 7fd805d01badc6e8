// a partition's netlist comes without the package that sizes its ports
`ifdef SIDX_SLICE
`define SIDX_LEVEL_PACKAGE
`endif
`ifdef SIDX_COMPOSER
`define SIDX_LEVEL_PACKAGE
`endif
`ifdef SIDX_LEVEL_PACKAGE
`include "../../rtl/sidx_pkg.sv"
`endif
