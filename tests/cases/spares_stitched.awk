# ============================================================================
# spares_stitched.awk : final DEF with a spare flop in a scan chain
# ============================================================================
# Read the DEF twice (awk -f spares_stitched.awk final.def final.def). The
# first spare flop takes the place of the first functional scan input in
# NETS, and its QN drives that flop's SI on a new net.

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
    else if (section == "COMPONENTS" && $1 == "-" && $2 ~ /^spare_[0-9]+_flop[01]$/ && flop == "")
        flop = $2
    if (section == "NETS" && chained == "") {
        rest = $0
        while (match(rest, /\( [^ ()]+ SI \)/)) {
            split(substr(rest, RSTART + 2, RLENGTH - 4), words, " ")
            if (words[1] !~ /^spare_/) {
                chained = words[1]
                break
            }
            rest = substr(rest, RSTART + RLENGTH)
        }
    }
    next
}

FNR == 1 {
    section = ""
    if (flop == "" || chained == "") {
        print "spares_stitched.awk: " FILENAME " holds no spare flop or no scan input" > "/dev/stderr"
        exit 1
    }
}

# ---------------------------------------------------------------- edit
$1 == "NETS" {
    section = $1
    $2 += 1
    print
    next
}

$1 == "END" && $2 == "NETS" {
    print "    - " flop "_chain ( " flop " QN ) ( " chained " SI ) + USE SIGNAL ;"
    section = ""
}

section == "NETS" {
    $0 = replace($0, "( " flop " SI )", "")
    if (!stitched && index($0, "( " chained " SI )")) {
        $0 = replace($0, "( " chained " SI )", "( " flop " SI )")
        stitched = 1
    }
}

{
    print
}
