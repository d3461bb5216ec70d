# The figures of the two speed grades, in ps, from the specification's
# table of grades. Every constraint file of both levels takes its periods
# and port budgets from here; the file that sources this one sets ::grade to
# 1200 for the 1.2 GHz grade, and the 1.0625 GHz grade is the default.
#
# The tile's budgets are the top's share outside each tile pin. They keep
# their fraction of the period at the faster grade and are rounded up, so
# that the tile's own window is never larger than the scaled one.

array unset grade_figure
if {![info exists ::grade]} {
    set ::grade 1062
}
switch -- $::grade {
    1062 {
        array set grade_figure {
            clk_period 941  axi_period 1882
            input 376  output 423  tx 470  axi 847
            tile_feeder_input 470  tile_column 376  tile_out 535
            tile_scan_input 556  tile_scan_output 603
        }
    }
    1200 {
        array set grade_figure {
            clk_period 833  axi_period 1666
            input 333  output 375  tx 417  axi 750
            tile_feeder_input 417  tile_column 333  tile_out 474
            tile_scan_input 493  tile_scan_output 534
        }
    }
    default {
        error "no speed grade $::grade: 1062 or 1200"
    }
}
