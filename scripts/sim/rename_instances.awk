# Instances renamed apart from nets

# Verilog keeps instances and nets in one name space, and simulators refuse a
# netlist in which a buffer is named like the net that it drives. Read the
# netlist twice: collect the net names, then add _instance to every cell
# instance that takes one of them.
FNR == NR {
    if ($1 == "wire") {
        name = ($2 ~ /^\[/) ? $3 : $2
        sub(/;$/, "", name)
        nets[name] = 1
    }
    next
}
$1 ~ /_ASAP7_75t_/ && ($2 in nets) {
    $2 = $2 "_instance"
    renamed++
}
{
    print
}
END {
    printf "%d instances renamed apart from their nets\n", renamed > "/dev/stderr"
}
