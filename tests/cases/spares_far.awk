# ============================================================================
# spares_far.awk : final DEF that keeps only its first spare group
# ============================================================================
# Read the DEF twice (awk -f spares_far.awk final.def final.def). The first
# spare in COMPONENTS names the group that stays, so the far corners of the
# level lie well beyond the distance limit.

# ---------------------------------------------------------------- count
FNR == NR {
    if ($1 == "COMPONENTS" || $1 == "NETS")
        section = $1
    else if ($1 == "END")
        section = ""
    else if ($1 == "-" && $2 ~ /^spare_[0-9]+_/ && section != "") {
        split($2, name, "_")
        if (kept == "")
            kept = name[2]
        if (name[2] != kept)
            removed[section]++
    }
    next
}

FNR == 1 {
    section = ""
    if (removed["COMPONENTS"] == 0) {
        print "spares_far.awk: " FILENAME " holds no more than one spare group" > "/dev/stderr"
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
    split($2, name, "_")
    skipping = ($2 ~ /^spare_[0-9]+_/ && name[2] != kept)
}

skipping {
    if ($NF ~ /;$/)
        skipping = 0
    next
}

{
    print
}
