# Place-and-route reports of the tool's own

# Write each failing register's worst late path, with where its time goes
proc tool_failing_paths {file} {
    report_failing_paths -format tsv -slack_max 0 -file $file
}

# Repair slew and load, ports under case analysis too
# Without it the scan enable's tree, held by case analysis, keeps its slew.
proc tool_repair_design {} {
    repair_design -case_ports
}
