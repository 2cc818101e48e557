PARTITIONS = 8
SETTLE_LAST = 63

# an engine that a start of an ended test set going may lead the settling count by one cycle; two are allowed
LEAD = 2


def invariants(logic):
    s = logic.signal
    rst = s("u_bist.rst_n")
    waiting = s("u_bist.waiting")
    start = s("u_bist.bist_start")
    settle_count = s("u_bist.settle_count")
    settling = logic.invert(logic.equal(settle_count, logic.constant(0, 6)))
    reported = logic.any(s("u_bist.tst_bist_done"), s("u_bist.status_done"))
    part_done = s("u_bist.part_done")
    spine_done = s("u_bist_link.spine_done")
    returned = s("u_bist.part_fail")
    spine_fail = s("u_bist_link.spine_fail")
    passed = logic.none(returned)
    terms = []

    # reset pins against the rule's record of the pin
    pipeline = ["u_reset.u_sync.first_stage", "u_reset.u_sync.q", "rst_dist_n", "rst_west_n"]
    for stage, name in enumerate(pipeline):
        terms.append(logic.equal(s(name), logic.invert(s(f"proof_reset_seen_{stage + 1}"))))

    # controller phases
    released = logic.all(rst, s("proof_reset_seen_5"))
    terms.append(logic.implies(released, logic.none(s("u_bist.active_previous"), waiting, start, settling, reported,
                                                    s("u_bist.tst_bist_pass"), s("u_bist.status_pass"),
                                                    s("u_bist.fail_map"))))
    terms.append(logic.implies(logic.all(rst, s("u_bist.active_previous")),
                               logic.any(settling, start, waiting, s("u_bist.tst_bist_done"))))
    terms.append(logic.implies(logic.all(rst, logic.invert(s("u_bist.active_previous"))),
                               logic.none(settling, start, waiting, s("u_bist.tst_bist_done"))))
    terms.append(logic.implies(waiting, logic.none(settling, start, reported)))
    terms.append(logic.implies(start, logic.invert(settling)))
    terms.append(logic.implies(logic.any(settling, start), logic.invert(reported)))
    terms.append(logic.implies(s("u_bist.tst_bist_done"),
                               logic.all(s("u_bist.status_done"),
                                         logic.equal(s("u_bist.status_pass"), s("u_bist.tst_bist_pass")))))
    finished = logic.all(rst, s("u_bist.tst_bist_done"))
    held = logic.all(finished, s("u_bist.bist_active"))
    terms.append(logic.implies(held, logic.all(logic.all(spine_done), logic.all(part_done))))

    # a finished test keeps its result
    terms.append(logic.implies(
        logic.all(logic.all(part_done), logic.invert(waiting), rst),
        logic.all(s("u_bist.status_done"), logic.equal(s("u_bist.status_pass"), passed),
                  logic.equal(s("u_bist.fail_map"), returned),
                  logic.implies(s("u_bist.bist_active"),
                                logic.all(s("u_bist.tst_bist_done"), logic.equal(s("u_bist.tst_bist_pass"), passed))))))

    for index in range(PARTITIONS):
        def engine(name):
            return s(f"u_part{index}.u_bist.{name}")

        running = engine("running")
        unfinished = logic.none(engine("done"), engine("final_check"))
        column = s("u_bist_link.start_column", index % 4)
        part_start = s("u_bist_link.part_bist_start", index)
        local_start = s(f"u_part{index}.bist_start")
        in_flight = logic.any(start, s("u_bist_link.start_west"), column, part_start, local_start)

        def early(bound):
            first = logic.all(logic.equal(engine("element"), logic.constant(0, 3)),
                              logic.invert(engine("checkerboard")), logic.invert(engine("second_operation")),
                              logic.at_most(s(f"u_part{index}.bist_addr"), bound))
            return logic.all(unfinished, logic.implies(running, first))

        # partition reset and mode, against the top's
        terms.append(logic.equal(s(f"u_part{index}.local_rst_n"), logic.invert(s("proof_reset_seen_5"))))
        terms.append(logic.equal(s("part_rst_n", index), rst))
        terms.append(logic.equal(s(f"u_part{index}.bist_mode"), s("u_bist.bist_active")))
        terms.append(logic.equal(s(f"u_part{index}.u_bist_sync.first_stage"), s("u_bist.u_sync.first_stage")))

        # engine
        terms.append(logic.implies(engine("done"), logic.none(running, engine("final_check"), engine("check"),
                                                             engine("read_operation"), engine("clear"))))
        terms.append(logic.implies(engine("final_check"), logic.none(running, engine("read_operation"), engine("done"))))
        terms.append(logic.implies(logic.any(engine("read_operation"), engine("write_operation"),
                                             engine("second_operation")), running))

        terms.append(logic.implies(finished, logic.none(running, engine("final_check"), in_flight)))
        terms.append(logic.implies(logic.invert(s("u_bist.u_sync.first_stage")),
                                   logic.none(running, engine("done"), engine("final_check"), engine("check"),
                                              engine("read_operation"), engine("clear"))))
        terms.append(logic.implies(logic.invert(s("u_bist.bist_active")),
                                   logic.none(s("u_bist_link.spine_done", index), engine("done"), engine("final_check"))))
        terms.append(logic.implies(logic.all(held, s("u_bist.u_sync.first_stage")), engine("done")))
        terms.append(logic.implies(logic.invert(s("u_bist.bist_active")), early(logic.constant(0, 8))))

        # done and fail flags across the link
        terms.append(logic.implies(logic.any(settling, in_flight),
                                   logic.all(unfinished, logic.none(s("u_bist_link.spine_done", index),
                                                                    s("u_bist.part_done", index)))))
        own_fail = s(f"u_part{index}.tst_bist_fail")
        terms.append(logic.implies(logic.all(s("u_bist_link.spine_done", index), rst),
                                   logic.equal(s("u_bist_link.spine_fail", 5 * index, 5), own_fail)))
        terms.append(logic.implies(logic.all(s("u_bist.part_done", index), rst),
                                   logic.equal(s("u_bist.part_fail", 5 * index, 5),
                                               s("u_bist_link.spine_fail", 5 * index, 5))))

        # a run begun by the start of an ended test is still in its first element
        idle = logic.all(rst, logic.none(waiting, start, s("u_bist.tst_bist_done")))
        terms.append(logic.implies(idle, logic.all(early(logic.plus(settle_count, LEAD, 8)),
                                                   logic.none(s("u_bist_link.spine_done", index),
                                                              s("u_bist.part_done", index)))))
        terms.append(logic.implies(logic.all(rst, start), early(logic.constant(SETTLE_LAST + 1 + LEAD, 8))))
        stages = [s("u_bist_link.start_west"), column, part_start, local_start]
        for delay, stage in enumerate(stages):
            bound = logic.constant(SETTLE_LAST + 2 + delay + LEAD, 8)
            terms.append(logic.implies(logic.all(rst, waiting, stage), early(bound)))
    return terms


# the mutant sets waiting in every cycle of a test but the one after its begin
def start_edge(logic):
    s = logic.signal
    counting = logic.at_most(logic.constant(2, 6), s("u_bist.settle_count"))
    return [logic.implies(logic.any(counting, s("u_bist.bist_start"), s("u_bist.waiting")), logic.mutant("u_bist.waiting"))]
