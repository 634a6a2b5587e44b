# metal-only ECO of release 1.4
# a test_mode buffer whose fan-out is only clock gates moves whole to a scan_en net of
# its inversion within this reach (um); otherwise its gates move one by one
export ECO_BRANCH_REACH := 10
