# ============================================================================
# eco_registers.tcl : registers on paths under the setup margin
# ============================================================================

set corners {SS}
source flow/common/setup.tcl

set from      $::env(ECO_FROM)
set margin_ps $::env(ECO_SETUP_MARGIN)
set list_file $::env(ECO_REGISTER_LIST)

read_db $work/$from.odb
read_spef $::env(ECO_SIGNOFF)/parasitics/SS.spef
set clock_tree_built 1

tee -variable messages [list read_sdc $::env(ECO_FUNC_SDC)]
if {[regexp -line {^.*(?:not found|matches no|no valid).*$} $messages unmatched]} {
  error "eco_registers: $::env(ECO_FUNC_SDC) matches nothing: $unmatched"
}
puts [format "eco_registers: %s at SS, worst setup %.1f ps" $from [worst_slack -max]]

# Launch and capture flops
# Clock gates are left out, since they belong to the frozen tree.
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

set chosen [dict create]
set ends 0
foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
  incr ends
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![dict exists $registers [get_full_name $cell]]} {
      continue
    }
    set inst   [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regexp {^((?:SDF|DFF)\S*)_ASAP7_75t_(L|R)$} $master -> size]} {
      dict set chosen [$inst getName] ${size}_ASAP7_75t_SL
    }
  }
}

set out [open $list_file w]
foreach name [lsort [dict keys $chosen]] {
  puts $out [list $name [dict get $chosen $name]]
}
close $out
puts "eco_registers: $ends endpoints under $margin_ps ps, [dict size $chosen] LVT or RVT flops listed in $list_file"
