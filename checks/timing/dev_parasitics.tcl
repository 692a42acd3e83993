# ============================================================================
# dev_parasitics.tcl : estimated SPEF of a globally routed database
# ============================================================================

# Stand-in for the sign-off extraction until the levels are routed. The
# wires are the global routes with the platform's layer RC, so coupling and
# the detailed router's detours are missing.

source checks/timing/libraries.tcl
read_corner_libraries TT
read_db $::env(ODB)
source $platform/setRC.tcl

estimate_parasitics -global_routing -spef_file $::env(SPEF)

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "dev_parasitics: no SPEF written to $::env(SPEF)"
}
puts "summary: dev_parasitics wrote $::env(SPEF) from $::env(ODB)"
