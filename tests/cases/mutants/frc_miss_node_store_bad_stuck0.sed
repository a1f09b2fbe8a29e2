# the capture gate opens only for BIST reads, so no node word reaches the readers
77s/^    \.enable     (read_d1 || bist_read_d1),$/    .enable     (1'b0 || bist_read_d1),/
