# ------------------------------------------------------------------------------
# design.jq : design file of the ECO copy, named from the project root
# ------------------------------------------------------------------------------

def under: $root + "/" + .;

.files |= map(under)
| .inc |= map(under)
| .bench.files |= map(under)
| .bench.inc |= map(under)
| .bench.data |= map(under)
| .bench.plusargs |= map(. + " +cases=" + $root + "/tests/cases")
| .spec |= (if . == null then . else under end)
| .model |= (if . == null then . else under end)
