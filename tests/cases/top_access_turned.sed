# The routed MY top with the block named R0 at the same origin, on which the top access check must fail.
/^    - u_block cli_rsrp + FIXED ( [0-9]* [0-9]* ) FN ;$/s/ FN ;$/ N ;/
