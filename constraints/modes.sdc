# the test mode and the collar select are held on the outputs of their named buffers,
# because the layout is read flat and they are no ports
set test_mode_pin [get_pins u_test_mode_buffer.u_cell/Y]
set collar_select_pin [get_pins u_bist_select_buffer.u_cell/Y]

switch $timing_mode {
    func {
        # functional traffic: the TAP leaves test mode off, the tester holds scan_en low
        # and the collars pass the lanes' own accesses
        set_case_analysis 0 $test_mode_pin
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 $collar_select_pin
    }
    shift {
        # scan shift: test mode is on and scan_en selects the chains at every flip-flop
        set_case_analysis 1 $test_mode_pin
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # at-speed capture: test mode stays on, and scan_en is left free so that its tree is
        # timed to the shift period (scan.sdc)
        set_case_analysis 1 $test_mode_pin
    }
    bist {
        # memory BIST: the controller owns every collar, with test mode off; the tester
        # keeps scan_en low because BIST runs on the functional clocks
        set_case_analysis 0 $test_mode_pin
        set_case_analysis 1 $collar_select_pin
        set_case_analysis 0 [get_ports scan_en]
    }
    tap {
        # TAP access: scan_en is low and the test mode and collar select follow the TAP
        set_case_analysis 0 [get_ports scan_en]
    }
}
