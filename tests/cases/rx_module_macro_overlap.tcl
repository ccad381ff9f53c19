# rx_module checkpoint edit: the event log SRAM moved onto the snapshot SRAM's origin
foreach inst [$block getInsts] { set by_master([[$inst getMaster] getName]) $inst }
set memory $by_master(fakeram7_256x32)
$memory setPlacementStatus PLACED
$memory setLocation {*}[$by_master(fakeram7_64x256) getLocation]
$memory setPlacementStatus FIRM
