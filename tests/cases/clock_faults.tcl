# Deliberate bad input: one plane bank's clock pin is taken off its leaf driver.
# ============================================================================
# clock_faults.tcl    Clock tree spoiled for the clock report's test
# ============================================================================

# The clock pin of the first fakeram_256x64 is moved onto the net of the clk
# port, ahead of the whole tree, so the SRAM group's skew exceeds its limit.

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        foreach net [list [$pin getNet] $root] {
            $net setDoNotTouch 0
        }
        $pin disconnect
        $pin connect $root
        puts "clock fault: [$inst getName]/clk on net [$root getName]"
        break
    }
}
