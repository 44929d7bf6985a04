# Simulator command line for the scan shift simulation

# poppy compiles and runs at once, in four states. One thread is the fastest
# here: the shift toggles every register each cycle, and four took 17 times as long.
SCAN_SIM_RUN = poppy sim --threads 1

# A failed assertion in poppy's log, with the source file and line as the first group
export SIM_ASSERTION_FAILURE = ERROR: (\S+): \[\w*Assert\w*\]
