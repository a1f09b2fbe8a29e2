# written for the release 1.1 compare, so it matches no line of the new filter
310s/^  assign dns_match = source_port == 16'd53 || destination_port == 16'd53;$/  assign dns_match = source_port == 16'd5353 || destination_port == 16'd53;/
