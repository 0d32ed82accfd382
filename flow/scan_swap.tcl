# Scan flops in place of plain ones

# Each DFFHQN becomes its SDFH twin under the same name. The chains are stitched after placement, so until
# then SE is on scan_en and SI reads the flop's own QN, which leaves the function unchanged while scan_en is 0.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [odb::dbNet_create $block ${name}_qn]
        }
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "Scan swap: $swapped flip-flops now have a scan twin"
