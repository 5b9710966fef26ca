# Timer of the sign-off scripts

# The router's timer reads the flat netlists and parasitics many times faster than sta, and keeps
# clock arrivals on hierarchical pins.
SIGNOFF_TIMER := laypnr -no_init -no_splash -threads 4 -exit
