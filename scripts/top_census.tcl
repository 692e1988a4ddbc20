# ============================================================================
# top_census.tcl : units, cells and nets of one top layout
# ============================================================================

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {CENSUS_DB CENSUS_OUT FLOW_DIR LEVEL PHYSICAL_ONLY_CELLS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CENSUS_DB)]} {
  fail "no database $::env(CENSUS_DB)"
}
file mkdir $::env(CENSUS_OUT)

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CENSUS_DB) holds no design"
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The level's own rule, as global placement runs it, writing its units.txt
# into the census folder in place of the build's.
set unit_script $::env(FLOW_DIR)/$::env(LEVEL)/units.tcl
if {![file exists $unit_script]} {
  fail "no unit rule $unit_script"
}
set level_dir $::env(CENSUS_OUT)
source $unit_script

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc plain {name} {
  string map {\\ {}} $name
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

set table [open $::env(CENSUS_OUT)/cells.tsv w]
puts $table "instance\tmaster\ttype\tsequential\tx_um\ty_um\tstatus"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $table [join [list [plain [$inst getName]] [$master getName] [$master getType] \
    [$master isSequential] [microns $x] [microns $y] [$inst getPlacementStatus]] \t]
}
close $table

# Outline of each hard macro, for the columns over each partition
set table [open $::env(CENSUS_OUT)/macros.tsv w]
puts $table "instance\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $table

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# One line for each signal or clock net, then one for each of its pins:
# D for a driver, L for a load, with the block's own pins named PIN.
set table [open $::env(CENSUS_OUT)/nets.tsv w]
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK}} {
    continue
  }
  puts $table "N\t[plain [$net getName]]\t$kind"
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "D" : "L"}]
    puts $table "$role\tPIN\t[plain [$bterm getName]]"
  }
  foreach iterm [$net getITerms] {
    set role [expr {[$iterm getIoType] eq "OUTPUT" ? "D" : "L"}]
    puts $table "$role\t[plain [[$iterm getInst] getName]]\t[[$iterm getMTerm] getName]"
  }
}
close $table
puts "Census of $::env(CENSUS_DB) written to $::env(CENSUS_OUT)"
