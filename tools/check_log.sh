#!/bin/sh
# Fails on the messages by which synthesis and the router report a constraint that matches nothing. Before
# mapping, synthesis has no cells at the reset gates that the constraints end a bound at (SDC-002, 'no cells
# yet'); the router reads those gates.
log=$1
if grep -E 'SDC-002|STA-036[0-9]|STA-047[0-9]|not found\.|does nothing' "$log" | grep -v -e 'STA-3441' -e 'has no cells yet'; then
    echo "$log: a constraint matches nothing" >&2
    exit 1
fi

# The detailed router can leave some classes of violation out of its count and its report (DRT-9916), so a
# report with none proves nothing then.
if grep -E 'DRT-9916' "$log"; then
    echo "$log: the router left violations out of its report" >&2
    exit 1
fi
