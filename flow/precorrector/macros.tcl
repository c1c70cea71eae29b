# Every macro has all its pins on the west edge in R0, so MY turns them east. Macros in a facing pair
# have their pins towards a shared channel, where the wrapper registers and working registers sit.
set grid [expr {4 * $site_width}]

set history [find_macros fakeram_256x128]
set accumulators [find_macros fakeram7_64x256]
set spectra [find_macros fakeram_256x64 u_accumulator*]
set solution [find_macros fakeram_256x64 u_solver*]
set fft_work [find_macros fakeram7_128x64]
set twiddle [find_macros fakeram7_64x28]
set capture [find_macros fakeregfile_64x64]

# SOUTH ROW
# Six accumulators stand in three columns of two, flush with the south edge: A1 (MY) and B1 (R0) face
# channel 1, A2 (MY) faces channel 2, which ends at the keep-out. The history is flush with the south
# edge west of A1, pins west towards the filter's output stage.
set acc_width [macro_width [lindex $accumulators 0]]
set acc_height [macro_height [lindex $accumulators 0]]
set a2_x [snap [expr {$keepout_x0 - $::env(ACC_CHANNEL) - $acc_width}] $grid]
set b1_x [expr {$a2_x - $acc_width}]
set a1_x [snap [expr {$b1_x - $::env(ACC_CHANNEL) - $acc_width}] $grid]
set history_x [expr {$a1_x - [macro_width $history]}]
set filter_width [expr {$history_x - $core_x0}]
if {$filter_width < $::env(MIN_ROW_GAP)} {
    error "the filter region west of the history is [format %.1f $filter_width] um wide"
}

place_macro_at $history $history_x $core_y0 R0
# The upper memory's lowest pin lies on its bottom edge, so the pair stands two M4 pitches apart, clear
# of the lower memory's M4 obstruction.
set stack_gap 0.096
foreach {column x orient} [list 0 $a1_x MY 1 $b1_x R0 2 $a2_x MY] {
    foreach level {0 1} {
        set inst [lindex $accumulators [expr {2 * $column + $level}]]
        place_macro_at $inst $x [expr {$core_y0 + $level * ($acc_height + $stack_gap)}] $orient
    }
}

# LOOPBACK CAPTURE
# Two facing pairs flush with the east edge above the keep-out, one pair per bank, with the
# observation-domain write logic and the core-domain read registers in their channel.
set rf_width [macro_width [lindex $capture 0]]
set rf_height [macro_height [lindex $capture 0]]
set capture_east_x [expr {$core_x1 - $rf_width}]
set capture_west_x [snap [expr {$capture_east_x - $::env(CAPTURE_CHANNEL) - $rf_width}] $grid]
set capture_span [expr {$core_y1 - $keepout_y1}]
set capture_gap [snap [expr {($capture_span - 2 * $rf_height) / 3.0}] $row_height]
foreach bank {0 1} {
    set y [expr {$keepout_y1 + $capture_gap + $bank * ($rf_height + $capture_gap)}]
    place_macro_at [lindex $capture [expr {2 * $bank}]] $capture_west_x $y MY
    place_macro_at [lindex $capture [expr {2 * $bank + 1}]] $capture_east_x $y R0
}

# NORTH ROW
# Flush with the north edge and ending one channel short of the capture column: the spectra pair, the
# FFT working pair with the twiddles under the east one and flush with its back, and the solution
# facing the seventh accumulator. The row starts over the filter only if the outline is too narrow.
set north_pairs [list [lindex $spectra 0] [lindex $spectra 1] \
                      [lindex $fft_work 0] [lindex $fft_work 1] \
                      $solution [lindex $accumulators 6]]
set north_width [expr {3 * [snap_up $::env(NORTH_CHANNEL) $grid]}]
foreach inst $north_pairs { set north_width [expr {$north_width + [macro_width $inst]}] }
set x [snap [expr {min($history_x, $capture_west_x - $::env(NORTH_CHANNEL) - $north_width)}] $grid]
set north_row_x0 $x
if {$x - $core_x0 < $::env(MIN_ROW_GAP)} {
    error "the north row does not fit west of the capture column"
}
foreach {west east} $north_pairs {
    place_macro_at $west $x [expr {$core_y1 - [macro_height $west]}] MY
    set x [expr {$x + [macro_width $west] + [snap_up $::env(NORTH_CHANNEL) $grid]}]
    place_macro_at $east $x [expr {$core_y1 - [macro_height $east]}] R0
    if {$east eq [lindex $fft_work 1]} {
        set twiddle_x [expr {$x + [macro_width $east] - [macro_width $twiddle]}]
        place_macro_at $twiddle $twiddle_x [expr {$core_y1 - [macro_height $east] - [macro_height $twiddle]}] R0
    }
    set x [expr {$x + [macro_width $east]}]
}

