# the release engine's clear no longer gates the node-read flag
165s/^      read_d1 <= 1'b0;$/      read_d1 <= node_request \&\& node_grant;/
