# source port 5352 taken for multicast DNS instead of 5353
312s/^  assign source_name_resolution = source_port == 16'd53 || source_port == 16'd5353 || source_port == 16'd5355;$/  assign source_name_resolution = source_port == 16'd53 || source_port == 16'd5352 || source_port == 16'd5355;/
