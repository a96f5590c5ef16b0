# Power grid: rails, straps and the level's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid connect} {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A strap set may give a count, which ends it after that many pairs.
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset count
  set limit {}
  if {$count ne ""} { set limit [list -number_of_straps $count] }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$limit
}
foreach connect $grid_connects {
  connect_layers core $connect
}

# macro grids
if {[info exists macro_grids]} {
  foreach grid $macro_grids {
    lassign $grid name masters halo connects
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters -halo $halo
    foreach connect $connects {
      connect_layers $name $connect
    }
  }
}

pdngen
