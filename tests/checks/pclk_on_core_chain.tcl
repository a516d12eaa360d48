# bad input for check_floorplan.tcl: the first flop of the top's scan chain 42 clocked from pclk, so apb flops sit on a core chain
read_db $::env(DATABASE)

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[42]}] getNet]
set flop ""
for {set depth 0} {$flop eq "" && $depth < 64} {incr depth} {
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $instance
    } elseif {[$iterm isInputSignal]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
  }
}
if {$flop eq ""} {
  error "no scan flop on scan_in\[42\]"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm pclk] getNet]
puts "clocked [$flop getName] from pclk"

write_db $::env(OUT)
