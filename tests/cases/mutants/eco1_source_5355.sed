# every source port except 5355 taken for LLMNR
312s/^  assign source_name_resolution = source_port == 16'd53 || source_port == 16'd5353 || source_port == 16'd5355;$/  assign source_name_resolution = source_port == 16'd53 || source_port == 16'd5353 || source_port != 16'd5355;/
