set block [ord::get_db_block]
set db [ord::get_db]
set scan_vt $::env(SCAN_FLOP_VT)
set excluded $::env(SCAN_EXCLUDE)

# The plain flop has only D, CLK and QN, so it is replaced by its scan twin under the same
# name; the odb master swap refuses masters with other pins.
proc replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

proc is_excluded { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# scan flops
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_} $master -> size] } {
    continue
  }
  if { [is_excluded [$inst getName] $excluded] } {
    lappend kept [$inst getName]
    continue
  }
  set twin [replace_master $inst [$db findMaster SDFHx${size}_ASAP7_75t_$scan_vt]]
  [$twin findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 901 "Scan flops: $swapped swapped to SDFH, [llength $kept] synchronizer stages kept."
foreach name $kept {
  puts "  kept $name"
}

# clock gates in the flops' Vt
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(ICGx[0-9p]+(DC)?)_ASAP7_75t_(R|SL)$} $master -> stem] } {
    replace_master $inst [$db findMaster ${stem}_ASAP7_75t_$scan_vt]
    incr gates
  }
}
utl::info FLW 902 "Clock gates moved to the flops' Vt: $gates."
