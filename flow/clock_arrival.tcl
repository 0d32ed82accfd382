# Rising-edge clock arrival at a pin, midway between its early and late value, so that the derates do not
# count as skew
proc rise_latency {pin scene} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report match early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}
