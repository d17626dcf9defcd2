# Faulty chain list for the scan check, with chain 3 one flip-flop longer than stitched
$1 == "chain" && $2 == 3 { $4 = $4 + 1 }
{ print }
