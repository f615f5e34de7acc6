# The east macro of the tone pair turned back to R0, so its pins face away from the channel.
set macro [[ord::get_db_block] findInst u_tone_bank1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
