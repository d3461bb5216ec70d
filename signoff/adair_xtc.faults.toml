# planted faults of the refused-command flag, each caught by the bench
[[fault]]
patch = "tests/faults/refused_set_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_any_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_port_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_read_dropped.patch"
fails = "bench"
