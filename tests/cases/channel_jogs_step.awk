# ============================================================================
# channel_jogs_step.awk : one decoder to slice 0 net given a jog
# ============================================================================
# Run as awk -v named=FILE -f channel_jogs_step.awk final.def. The first
# net between u_decoder and u_slice0 that is one horizontal wire gets a
# step of 0.128 um up one layer at its middle, and its name goes to FILE.

$1 == "NETS" {
    section = "NETS"
}

$1 == "END" && $2 == "NETS" {
    section = ""
}

# ---------------------------------------------------------------- route line
candidate != "" {
    if (match($0, /^ *\+ ROUTED M[0-9]+ \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ \* \) ;$/)) {
        layer = substr($3, 2) + 0
        low = $5
        y = $6
        high = $9
        middle = int((low + high) / 2)
        step = y + 128
        via = "VIA" layer (layer + 1)
        print "      + ROUTED M" layer " ( " low " " y " ) ( " middle " * )"
        print "      NEW M" (layer + 1) " ( " middle " " y " ) ( * " step " )"
        print "      NEW M" layer " ( " middle " " step " ) ( " high " * )"
        print "      NEW M" layer " ( " middle " " y " ) " via
        print "      NEW M" layer " ( " middle " " step " ) " via " ;"
        gsub(/\\/, "", candidate)
        print candidate > named
        edited = 1
        candidate = ""
        next
    }
    candidate = ""
}

# ---------------------------------------------------------------- net head
section == "NETS" && !edited && $1 == "-" && index($0, "( u_decoder ") && index($0, "( u_slice0 ") {
    candidate = $2
}

{
    print
}

END {
    if (!edited) {
        print "channel_jogs_step.awk: no straight net between u_decoder and u_slice0" > "/dev/stderr"
        exit 1
    }
}
