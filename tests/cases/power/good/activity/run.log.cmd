cd /tmp && /tmp/tiny/signoff/activity/obj/bench +test=tiny +so_counts=/tmp/tiny/signoff/activity/counts.txt
