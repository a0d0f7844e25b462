# ============================================================================
# spares_strip_gap.awk : top DEF with the strip groups of one span removed
# ============================================================================
# Read the DEF twice (awk -v from=140 -v to=160 -v below=1.62 -f
# spares_strip_gap.awk final.def final.def). The first pass finds the groups
# whose tie cell stands below y = below um and from x = from to to um, and
# counts their components and nets, so that the section counts still match.

# ---------------------------------------------------------------- count
FNR == NR {
    if ($1 == "UNITS" && $2 == "DISTANCE")
        scale = $4
    if ($1 == "COMPONENTS" || $1 == "NETS")
        section = $1
    else if ($1 == "END")
        section = ""
    else if ($1 == "-" && section != "" && match($2, /^spare_[0-9]+_/)) {
        group = substr($2, 7, RLENGTH - 7)
        count[group, section]++
        if (section == "COMPONENTS" && $2 ~ /_tie$/) {
            for (field = 1; field < NF; field++)
                if ($field == "(") {
                    x = $(field + 1) / scale
                    y = $(field + 2) / scale
                }
            if (y < below && x >= from && x <= to)
                marked[group] = 1
        }
    }
    next
}

FNR == 1 {
    section = ""
    for (group in marked) {
        removed["COMPONENTS"] += count[group, "COMPONENTS"]
        removed["NETS"] += count[group, "NETS"]
    }
    if (removed["COMPONENTS"] == 0) {
        print "spares_strip_gap.awk: " FILENAME " holds no group in that span" > "/dev/stderr"
        exit 1
    }
}

# ---------------------------------------------------------------- edit
$1 == "COMPONENTS" || $1 == "NETS" {
    section = $1
    $2 -= removed[$1]
    print
    next
}

$1 == "END" {
    section = ""
}

section != "" && $1 == "-" {
    skipping = match($2, /^spare_[0-9]+_/) && (substr($2, 7, RLENGTH - 7) in marked)
}

skipping {
    if ($NF ~ /;$/)
        skipping = 0
    next
}

{
    print
}
