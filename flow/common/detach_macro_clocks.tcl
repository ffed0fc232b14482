# Macro clock pins off the tree

# Take the memories off the clock before the tree is built, so that the tree
# builder gives them no tree of their own. The post-tree hook hangs them on the
# register tree.
set block [ord::get_db_block]
set ::detached_macro_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
if {![llength $::detached_macro_clocks]} {
  utl::error FLW 941 "no macro clock pin found on a clock port's net"
}
puts "macro clocks: [llength $::detached_macro_clocks] pins detached"
