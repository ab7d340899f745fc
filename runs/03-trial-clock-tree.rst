====================================================
03: trial clock tree with the stock repair (stopped)
====================================================

A trial of the flow's own clock-tree step and global route on the placed database of run 02, to
judge the next stage early. The flow's stock post-tree repair was used, without the project's own
step that sources the SDC again after the tree. The run was stopped during hold repair because it
was not converging::

    [INFO RSZ-0046] Found 4580 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -4.718 | -12395.446 | root_store.write_data[19]_reg/SCE
         1380 |    1892 |       0 |            0 |    +0.1% |  -2.962 | -1061.787 | accumulator.write_data[18]_reg/SCD

Diagnosis: the worst endpoints are scan-enable and scan-data pins fed from ports. Without the SDC
sourced again after the tree, the port delays still count from the ideal clock edge, so the whole
insertion delay of the tree shows up as hold slack on those inputs. The size of the miss (4.7 ns)
also says that the insertion delay itself is large, through the unit clock gates and the gates
in front of every macro port.

Fix for the next run: set ``SKIP_CTS_REPAIR_TIMING = 1`` and, in a post-tree hook, set
``clock_tree_built`` and source the SDC again (``at_mean_arrival``) before repair; measure the
insertion delay and skew of the ``clk_core`` tree and place the unit clock gates next to the clock
entry as the plan says. Global route was not reached.
