# The partition is read as a hardened block. slang copies its parameters onto
# each instance of the blackbox, and OpenSTA rejects a parameterized instance
# of a cell, so they are dropped here.
setparam -unset LANES -unset P -unset SYMBOLS_PER_CYCLE -unset lane t:srx_port
