set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# EXCLUDED FLOPS
# The first stage of each two-flop synchronizer (register meta of epu_sync)
# stays a plain flop and off the chains, so that no chain can end on it.
# The reset synchronizer's flops have an asynchronous reset and no scan twin.
set first_stage {\.meta(\[[0-9]+\])?(\$|$)}

# SWAP
# The scan flop has two more pins than the plain one, which the database's
# own master swap refuses, so each flop is made again under its own name.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $first_stage [string map {\\ ""} $name]]} {
    lappend excluded $name
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for $master"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. In
# shift mode every gate must pass the clock, so each test enable is moved
# to scan_en, and a tie cell left without loads goes.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set rewired 0
set ties {}
foreach inst $gates {
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $pin disconnect
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      lappend ties $net
    }
  }
  $pin connect $scan_enable
  incr rewired
}
foreach net $ties {
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}
utl::info FLW 916 "$rewired clock gate test enables moved to scan_en"

# Flops that map to DFFHQx4 have no scan twin. The flow bars that cell, so
# one here comes from a netlist made without the flow's cell list.
foreach inst [$block getInsts] {
  if {[string match DFFHQx4* [[$inst getMaster] getName]]} {
    utl::error FLW 912 "[$inst getName] is a DFFHQx4, which has no scan flop"
  }
}

if {$swapped == 0} {
  utl::error FLW 913 "no flop was made a scan flop"
}
utl::info FLW 914 "$swapped flops made scan flops, [llength $excluded] synchronizer first stages left plain"
foreach name $excluded {
  utl::info FLW 915 "  left plain: $name"
}
