# the capture gate opens in every cycle instead of after a read
77s/^    \.enable     (read_d1 || bist_read_d1),$/    .enable     (1'b1 || bist_read_d1),/
