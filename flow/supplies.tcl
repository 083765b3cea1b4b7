# global_connect skips cells marked do-not-touch, so their mark is lifted meanwhile
set protected {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend protected $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $protected {
    $inst setDoNotTouch 1
}
