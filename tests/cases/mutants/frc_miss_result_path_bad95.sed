# caught by the bench: a result whose flow left the closing table is tracked anyway
357s/^  assign tracked = s2_match && handle_ok && !closing_hit && !s2_left;$/  assign tracked = s2_match \&\& handle_ok \&\& !closing_hit \&\& !1'b0;/
