# deliberate test bug: the abstract without DESIGNRULEWIDTH on M7
# FAULT_VIEWS names another views folder, such as the ECO's.
views=${FAULT_VIEWS:-build/views}
sed -i 's/^\( *LAYER M7\) DESIGNRULEWIDTH [0-9.]* ;/\1 ;/' $views/isb_top.lef
if grep -q DESIGNRULEWIDTH $views/isb_top.lef; then
    echo "DESIGNRULEWIDTH is still in the abstract"
    exit 1
fi
