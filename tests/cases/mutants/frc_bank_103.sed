# way 0's result SRAM writes on every BIST access, reads included
316s/^      \.bist_we     (bist_we_q),$/      .bist_we     (w == 0 || bist_we_q),/
