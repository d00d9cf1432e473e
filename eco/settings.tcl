# ==========================================================================
#  settings.tcl   Settings of the top's metal-only ECO
# ==========================================================================
source flow/lovosice.tcl

# --------------------------------------------------------------------------
#  Folders
# --------------------------------------------------------------------------
# The release's own settings are kept. Only the build folder moves, and,
# where the release was built in another folder, the kit and tracker
# views are read from there.
set release_build build
if {[info exists ::env(ECO_RELEASE)]} {
  set release_build $::env(ECO_RELEASE)
}
set build build/eco/top
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
set release_top $release_build/top

if {$release_build ne "build"} {
  foreach name {kit_dir tech_lef cell_lef sram_lef block_lef} {
    set $name [regsub {^build/} [set $name] $release_build/]
  }
  foreach table {corner_libs block_libs} {
    dict for {corner files} [set $table] {
      dict set $table $corner [regsub -all {(^|\s)build/} $files "\\1$release_build/"]
    }
  }
}

# --------------------------------------------------------------------------
#  ECO
# --------------------------------------------------------------------------
# Touched nets are routed whole again on Metal1 to Metal4. Metal1 is open
# to them because their pins' access points can sit under held wires.
# The held layers are listed once, as ECO_HELD in layout.mk.
set eco_route_bottom Metal1
set eco_route_top    Metal4
set eco_held_layers  {}
if {[info exists ::env(ECO_HELD)]} {
  set eco_held_layers $::env(ECO_HELD)
}
set eco_iterations   64
