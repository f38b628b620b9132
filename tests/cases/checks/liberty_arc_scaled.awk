function scaled(line,   result) {
    result = ""
    while (match(line, /[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
        result = result substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) * 1.1)
        line = substr(line, RSTART + RLENGTH)
    }
    return result line
}

/^ *pin\(/ { in_pin = ($0 ~ /"adc_gain\[0\]"/) }
in_pin && /timing\(\)/ { early = 0 }
in_pin && /sdf_cond/ { early = 1 }
in_pin && !early && /cell_(rise|fall)\(/ { in_table = 1; print; next }
in_table && /}/ { in_table = 0 }
in_table { print scaled($0); next }
{ print }
