# ----------------------------------------------------------------------------
# 3_scan_swap.tcl
# Every DFFHQN flop becomes the SDFH flop of its drive
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

set db       [ord::get_db]
set scan_en  [[block] findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no net scan_en"
}

# Scan inputs are tied low until the chains are stitched after placement.
set tie [odb::dbInst_create [block] [$db findMaster $tie_low_cell] scan_tie_low]
set scan_tie [odb::dbNet_create [block] scan_tie_low]
[$tie findITerm L] connect $scan_tie

# ============================================================================
# Swap
# ============================================================================
# The masters differ in pins, so each flop is made anew under its own name,
# which keeps the register names of synthesis.
set swapped 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  set scan_name ""
  foreach {flop scan} $scan_swap_map {
    if {[string match ${flop}_* $name]} {
      set scan_name [string map [list $flop $scan] $name]
    }
  }
  if {$scan_name eq ""} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no master $scan_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $scan_tie
  incr swapped
}
puts "Scan swap: $swapped flops"

# Exceptions on pins of the old flops went with them, so the constraints are
# read again for the new ones of the same names.
read_sdc $::env(FLOW_SDC)

# ============================================================================
# Checks
# ============================================================================
# Every register must now be an SDFH, and none may have a reset pin.
set plain {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    continue
  }
  lappend plain "[$inst getName] ($name)"
}
if {[llength $plain] > 0} {
  error "registers without a scan twin: [llength $plain], such as [lrange $plain 0 4]"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

stage_report 3_scan_swap
save_stage 3_scan_swap
