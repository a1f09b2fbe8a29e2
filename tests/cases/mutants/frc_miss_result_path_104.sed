# the hash-valid flag loads on a taken result instead of a held one
118s/^    s1_hashed <= !res_take && s1_valid;$/    s1_hashed <= res_take \&\& s1_valid;/
