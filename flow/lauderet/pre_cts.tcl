# Top clock tree preparation

source $::env(CLOCK_TREE_OPTIONS)

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. The post-tree
# hook hangs each pin on the register tree next to it.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm disconnect
    incr detached
  }
}
puts "cts: $detached SRAM clock pins wait for the register tree"
