# Leave the scan input of one slice flop open, which cuts its chain in two.
/ \\u_conflict\.g_entry\[4\]\.stored_line\[11\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI()/
