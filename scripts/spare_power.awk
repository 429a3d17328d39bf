# Leakage and total power of the spare cells against the whole block, from a per-instance power table
NR == 1 {
    for (column = 1; column <= NF; column++) index_of[$column] = column
    if (!("instance" in index_of) || !("leakage_w" in index_of) || !("total_w" in index_of)) {
        print "FAIL no instance, leakage_w or total_w column"
        bad = 1
        exit 1
    }
    next
}
{
    leakage = $index_of["leakage_w"]
    total = $index_of["total_w"]
    all_leakage += leakage
    all_total += total
    if ($index_of["instance"] ~ /^spare_/) {
        spares++
        spare_leakage += leakage
        spare_total += total
    }
}
END {
    if (bad) exit 1
    if (spares == 0 || all_leakage <= 0) {
        print "FAIL no spare cells or no leakage in the table"
        exit 1
    }
    printf "FIGURE spare_instances %d\n", spares
    printf "FIGURE spare_leakage_uw %.3f of %.3f (%.2f%%)\n", 1e6 * spare_leakage, 1e6 * all_leakage, 100 * spare_leakage / all_leakage
    printf "FIGURE spare_power_uw %.3f of %.1f mW total\n", 1e6 * spare_total, 1e3 * all_total
}
