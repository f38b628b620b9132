# The first data arrival line loses its last word, as in a report cut off while it was written.
0,/data arrival time$/s/data arrival time$/data arrival/
