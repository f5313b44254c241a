# PARASITICS
# Extracted parasitics of the stage where the flow wrote them, otherwise the placement estimate
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
    puts "parasitics from $results/$stage.spef"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}
