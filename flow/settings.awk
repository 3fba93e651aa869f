# Prints the settings of one stage from the flow's configuration: the sections under the headings that a later
# stage reads, or for the floorplan every line outside them.
BEGIN {
    owner["PLACEMENT"] = "place"
    owner["CLOCK TREE"] = "cts"
    owner["GLOBAL ROUTE"] = "grt"
    owner["DETAILED ROUTE"] = "route"
    owner["FINISHING"] = "final"
}
/^# [A-Z][A-Z ]*$/ { section = substr($0, 3) }
{ reader = (section in owner) ? owner[section] : "floorplan" }
reader == stage
