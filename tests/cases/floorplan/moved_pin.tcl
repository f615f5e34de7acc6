# An RE input moved from the west edge to the south edge.
set pin [lindex [[[ord::get_db_block] findBTerm re_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 60000 0 60024 200
