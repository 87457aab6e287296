# every input port that switches drives a single buffer, which stands at its pin.
# The port buffering of global placement leaves out some inputs (the top's pix_out_ready went
# straight into two gates), and sign-off wants a buffer at each switching port. Clock ports and
# ports without loads are left as they are.
set block [ord::get_db_block]
set input_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
if {$input_buffer eq "NULL"} { error "port_buffers: no cell BUFx3_ASAP7_75t_SL" }

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

    # plain names, since a bus index inside a net name is escaped differently in netlists and SPEF
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $input_buffer port_buffer_$plain]
    $buffer setLocation {*}[beside_pin $block $bterm $input_buffer]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block port_buffered_$plain]
    foreach iterm $loads { $iterm disconnect; $iterm connect $buffered }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    puts "port_buffers: $name had [llength $loads] loads and no buffer; one is placed at its pin"
    incr added
}
puts "port_buffers: $added input ports buffered"

# the port buffers are kept out of later repairs, which took pix_in_valid's out to gain setup on
# the logic behind it and so left the port with no buffer (run T10, sign-off's electrical check).
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr kept
}
puts "port_buffers: $kept port buffers kept as placed"
