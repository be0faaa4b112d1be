# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of their flops. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins held back."
