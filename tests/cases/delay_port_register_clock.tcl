# Late port register case

source flow/settings.tcl
set port_name $::env(CASE_PORT)
set buffer_count 6
set buffer_master BUFx2_ASAP7_75t_R

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CASE_SOURCE_DEF)
set block [ord::get_db_block]

# Find the register that drives the output port, through buffers
set net [[$block findBTerm $port_name] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "case: no driver behind $port_name"
  }
  if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
    set register $driver
  } else {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Put a chain of buffers between the register's clock pin and its clock net
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster $buffer_master]
lassign [$register getLocation] x y
set net $clock_net
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [odb::dbInst_create $block $master "case_clock_delay_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "case_clock_delay_net_$index"]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "case: [$register getName] on $port_name clocked through $buffer_count buffers"
write_def $::env(CASE_DEF)
