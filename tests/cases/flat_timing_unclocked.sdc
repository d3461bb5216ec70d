# no clock, so no path is timed
