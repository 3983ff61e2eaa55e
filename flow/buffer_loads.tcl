# Buffer in front of the loads of a net

proc buffer_loads {master buffer_name net_name net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set inner [odb::dbNet_create $block $net_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    return $buffer
}
