# not caught by name_resolution, which leaves the rare-port filter off: a group at the threshold is rejected too
351s/^    rare_match = rare_last_count < rare_threshold;$/    rare_match = rare_last_count <= rare_threshold;/
