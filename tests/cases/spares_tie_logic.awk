# ============================================================================
# spares_tie_logic.awk : final DEF with a spare tie driving logic
# ============================================================================
# Read the DEF twice (awk -f spares_tie_logic.awk final.def final.def). The
# input A of the first logic buffer or inverter leaves its net and joins the
# first spare tie net in NETS, so that tie drives a cell outside its group.

function replace(line, old, new,    at) {
    at = index(line, old)
    if (at == 0)
        return line
    return substr(line, 1, at - 1) new substr(line, at + length(old))
}

# ---------------------------------------------------------------- find
FNR == NR {
    if ($1 == "COMPONENTS" || $1 == "NETS")
        section = $1
    else if ($1 == "END")
        section = ""
    else if (section == "COMPONENTS" && $1 == "-" && cell == "" && $2 !~ /^spare_/ && $2 !~ /\\/ \
             && $3 ~ /^(BUF|INV|HB)/)
        cell = $2
    else if (section == "NETS" && $1 == "-" && $2 ~ /^spare_[0-9]+_low$/ && tie == "")
        tie = $2
    if (section == "NETS" && cell != "" && index($0, "( " cell " A )"))
        found = 1
    next
}

FNR == 1 {
    section = ""
    if (!found || tie == "") {
        print "spares_tie_logic.awk: " FILENAME " holds no logic buffer input or no spare tie net" > "/dev/stderr"
        exit 1
    }
}

# ---------------------------------------------------------------- edit
$1 == "NETS" {
    section = $1
}

$1 == "END" {
    section = ""
}

section == "NETS" {
    if (!moved && index($0, "( " cell " A )")) {
        $0 = replace($0, "( " cell " A )", "")
        moved = 1
    }
    if ($1 == "-" && $2 == tie)
        $0 = replace($0, "- " tie, "- " tie " ( " cell " A )")
}

{
    print
}
