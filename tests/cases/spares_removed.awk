# ============================================================================
# spares_removed.awk : final DEF without any spare group
# ============================================================================
# Read the DEF twice (awk -f spares_removed.awk final.def final.def). The
# first pass counts the spare components and nets, so that the section
# counts still match their statements.

# ---------------------------------------------------------------- count
FNR == NR {
    if ($1 == "COMPONENTS" || $1 == "NETS")
        section = $1
    else if ($1 == "END")
        section = ""
    else if ($1 == "-" && $2 ~ /^spare_/ && section != "")
        removed[section]++
    next
}

FNR == 1 {
    section = ""
    if (removed["COMPONENTS"] == 0) {
        print "spares_removed.awk: " FILENAME " holds no spare cell" > "/dev/stderr"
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
    skipping = ($2 ~ /^spare_/)
}

skipping {
    if ($NF ~ /;$/)
        skipping = 0
    next
}

section == "NETS" {
    gsub(/\( spare_[0-9]+_[a-z0-9]+ [A-Z0-9]+ \)/, "")
}

{
    print
}
