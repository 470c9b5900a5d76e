# The routed top with the wiring of rpt_data[5] taken out, on which the top access check must fail.
/^    - rpt_data\[5\] /,/;$/ {
    /^    - /s/$/ ;/
    /^    - /!d
}
