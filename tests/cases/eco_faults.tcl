# =============================================================================
# eco_faults.tcl    Routed database with a weak rebuffer, for the ECO
# =============================================================================

source flow/settings.tcl
load_libraries
read_db $build_dir/5_route.odb

# Buffer of largest fanout off the clock and scan enable trees
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set chosen ""
set chosen_loads 0
foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} {
        continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > $chosen_loads} {
        set chosen $inst
        set chosen_loads $loads
    }
}
if {$chosen eq ""} {
    error "no buffer found to spoil"
}

# Delay cell in its place
# Setup repair has been seen to leave HB1xp67 in place of a buffer, so the
# fault repeats that.
set old_master [[$chosen getMaster] getName]
$chosen swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "ECO fault        [$chosen getName] $old_master -> HB1xp67_ASAP7_75t_L, [expr {$chosen_loads - 1}] loads"

# With KEEP set, the spoiled buffer and its net are kept untouched, so that
# no repair can mend them and the ECO stage must stop on the slew.
if {[info exists ::env(KEEP)]} {
    $chosen setDoNotTouch 1
    [[$chosen getFirstOutput] getNet] setDoNotTouch 1
    puts "ECO fault        [$chosen getName] and its net kept untouched"
}

file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/5_route.odb
