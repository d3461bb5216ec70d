# periods and port budgets in ps, by speed grade; tile_* are the top's
# share outside each tile pin
array unset grade_figure
# the 1.0625 GHz grade unless the sourcing file sets ::grade to 1200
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
        # The wires from the tile's scan and out_ pins to the top's pins
        # are as long as at the slower grade, so their 180 ps and 112 ps are
        # added to the top's budgets of this grade rather than scaled.
        array set grade_figure {
            clk_period 833  axi_period 1666
            input 333  output 375  tx 417  axi 750
            tile_feeder_input 417  tile_column 333  tile_out 487
            tile_scan_input 513  tile_scan_output 555
        }
    }
    default {
        error "no speed grade $::grade: 1062 or 1200"
    }
}
