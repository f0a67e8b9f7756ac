// ===========================================================================
// mem_fault_pkg.sv  Fault injection for the memory models
// ===========================================================================

package mem_fault_pkg;

  // Stuck-at fault in every fakeram7_64x256 model
  bit       ram_fault_enable = 1'b0;
  int       ram_fault_addr   = 0;
  int       ram_fault_bit    = 0;
  bit       ram_fault_value  = 1'b0;

  // Stuck-at fault in every fakeregfile_64x64 model
  bit       rf_fault_enable  = 1'b0;
  int       rf_fault_addr    = 0;
  int       rf_fault_bit     = 0;
  bit       rf_fault_value   = 1'b0;

endpackage
