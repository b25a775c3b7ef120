# Threshold voltage share check

set slvt_limit_pct 25.0

puts "vt_share: $::env(DB)"
if {![file readable $::env(DB)]} {
    puts "vt_share: FAIL cannot read $::env(DB)"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

# Count the standard cells by threshold voltage
# Taps, fill and decap carry no logic and are left out, as are the macros.
array set count {R 0 L 0 SL 0 other 0}
set left_out {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr left_out "$name (macro)"
        continue
    }
    switch -glob -- [$master getType] {
        CORE_SPACER {
            dict incr left_out "$name ([expr {[string match DECAP* $name] ? "decap" : "fill"}])"
            continue
        }
        CORE_WELLTAP - ENDCAP* {
            dict incr left_out "$name (tap)"
            continue
        }
    }
    if {[regexp {_75t_(R|L|SL)$} $name -> vt]} {
        incr count($vt)
    } else {
        incr count(other)
        dict incr others $name
    }
}

# Report what was left out
foreach name [lsort [dict keys $left_out]] {
    puts [format "vt_share: left out %6d %s" [dict get $left_out $name] $name]
}
if {![dict size $left_out]} {
    puts "vt_share: left out nothing"
}
dict for {name number} $others {
    puts [format "vt_share: no threshold voltage in the name of %d %s, counted as other" $number $name]
}

# Print the counts and shares
set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
if {$total == 0} {
    puts "vt_share: FAIL no standard cells in $::env(DB)"
    exit 1
}
foreach {vt label} {R RVT L LVT SL SLVT other other} {
    puts [format "vt_share: %-5s %7d %6.2f %%" $label $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts [format "vt_share: total %7d" $total]

# Judge the SLVT share
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $slvt_limit_pct} {
    puts [format "vt_share: FAIL SLVT %.2f %% of %d cells, limit %.0f %%" $share $total $slvt_limit_pct]
    exit 1
}
puts [format "vt_share: PASS SLVT %.2f %% of %d cells, limit %.0f %%" $share $total $slvt_limit_pct]
