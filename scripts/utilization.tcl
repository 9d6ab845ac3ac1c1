# Starting utilization target. A target stated as 53% holds to half a point, in CI and at sign-off alike.
set target_utilization 0.53
set utilization_tolerance 0.005

# Utilization as the floorplan counts it: standard cells and macros over the L-shaped core
proc core_utilization {block} {
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set l_area [expr {0.75 * [$core dx] * [$core dy] / $square}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
        }
    }
    return [expr {$area / $l_area}]
}
