# A buffer added in the ECO result with its input on a clock net, which only
# a new flip-flop's clock pin may join
foreach net [$final_block getNets] {
  if { [$net getSigType] eq "CLOCK" && [string match clknet_*leaf* [$net getName]] } {
    set buffer [odb::dbInst_create $final_block [[$final_block getDataBase] findMaster sg13g2_buf_1] eco_case_buffer]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    break
  }
}
