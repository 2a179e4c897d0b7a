# PASS and FAIL lines of the own checks
# The sourcing script sets check_name, which leads its summary line.

set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc give_up {message} {
    global passed failed check_name
    puts "FAIL read: $message"
    puts "$check_name: $passed passed, [incr failed] failed"
    exit 1
}
