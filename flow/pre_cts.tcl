# CLOCK WIRES
# The platform estimates clock wires at 51 mohm/um, a lower-layer figure.
# The tree is routed from M4 up, so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. The
# pins are taken off here and joined to the register tree after it is built.
set ::mvf_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    utl::error FLW 911 "pre_cts: [$inst getName] has no clock net"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port == ""} {
    utl::error FLW 914 "pre_cts: the clock net of [$inst getName] does not come from a port"
  }
  lappend ::mvf_sram_clock_pins [list [$inst getName] [$port getName]]
  $iterm disconnect
}
if {[llength $::mvf_sram_clock_pins] != 8} {
  utl::error FLW 912 "pre_cts: expected 8 SRAM clock pins, found [llength $::mvf_sram_clock_pins]"
}
puts "pre_cts: [llength $::mvf_sram_clock_pins] SRAM clock pins taken off before the tree"
