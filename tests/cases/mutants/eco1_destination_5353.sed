# destination port 5321, one bit away from 5353
313s/^  assign destination_name_resolution = destination_port == 16'd53 || destination_port == 16'd5353$/  assign destination_name_resolution = destination_port == 16'd53 || destination_port == 16'd5321/
