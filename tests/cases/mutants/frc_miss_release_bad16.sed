# caught by the bench: the hold flag that stalls node reads is inverted
80s/^  assign held_after = (held_valid && !held_to_rel) || capture_to_held;$/  assign held_after = !((held_valid \&\& !held_to_rel) || capture_to_held);/
