# deliberate test bug: the abstract without DESIGNRULEWIDTH on M7
sed -i 's/^\( *LAYER M7\) DESIGNRULEWIDTH [0-9.]* ;/\1 ;/' build/views/isb_top.lef
if grep -q DESIGNRULEWIDTH build/views/isb_top.lef; then
    echo "DESIGNRULEWIDTH is still in the abstract"
    exit 1
fi
