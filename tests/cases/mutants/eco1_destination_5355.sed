# destination port 5356 taken for LLMNR instead of 5355
314s/^                                       || destination_port == 16'd5355;$/                                       || destination_port == 16'd5356;/
